Integration notes
=================

``gyrfalcon_sb`` is handed to chip integration as a hard block of
556.092 x 185.490 um that contains eight placed copies of the hardened slice
``sb_slice``. These notes list the views that we hand over, and what the
multiprocessor around the block must provide and keep. The port behaviour is
in the interface note.

Figures name the run whose final database they come from (table of runs),
read by the hand-off scripts or taken from the sign-off reports of the same
run. Every figure is that of the main line's build at 900 MHz, whose four
runs are slice-26, top-34, eco-slice-36 and eco-top-10, unless a figure names
another run. The hand-off figures come from a ``make handoff`` at 37ba607 on
that build. Release 1.2's figures are in the release notes.

Hand-off views
--------------

``make handoff`` writes the views of both levels into
``build/handoff/REVISION/LEVEL/``, with a ``SHA256SUMS`` file over them. It
copies the products that the flow has built and never starts the flow, so a
fresh checkout needs ``make signoff-build`` (or ``make signoff``) first. A
product that is missing stops the hand-off with its name.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``LEVEL.gds``
     - layout, with the slice's GDS inside the top's
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing models at 0.63 V and 100 C, 0.70 V and 25 C, 0.77 V and 0 C
   * - ``LEVEL.v``
     - final netlist, without fill, decap and tap cells
   * - ``LEVEL.spef``
     - extracted parasitics, for every corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` and ``shift`` at each corner, standing alone
   * - ``LEVEL.odb``
     - routed database with fill, from which the views were written
   * - ``eco/eco.py``
     - the ECO script, beside the ECO revision's databases

One extraction serves every corner. The kit's RC rules
(``rcx_patterns.rules``) hold a single process corner, so the flow extracts
once, and sign-off does the same and reads identical parasitics at SS, TT and
FF. The wires are therefore nominal at every corner, and only the cells
differ. The hand-off stops if the rules ever hold more than one model.

Revisions
~~~~~~~~~

The base revision is built in ``build/`` and the ECO revision in
``build/eco/`` (``ECO_BUILD``). The ECO revision joins the hand-off as soon
as its folder exists. ``REVISIONS`` selects one or both, and asking for a
revision that is not built fails:

.. code-block:: sh

   make handoff                       # base, and eco once build/eco exists
   make handoff REVISIONS=base
   make handoff REVISIONS=eco ECO_SCRIPT=flow/eco.py

The ECO changes cells inside the slices only, so both revisions have the same
outline, pins and power feed. Their netlists, SPEF, timing models and SDC
differ. The ECO revision's top has the base top's clock tree, so its
insertion delays are those of the base.

Pins
----

The top's signal pins are 32 nm wide and 256 nm deep (top-34 abstract, the same since top-15).

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - ports
     - pins
     - position (um)
   * - south
     - M7
     - ``intake_*``, ``alloc_*``, ``issue_done_*``, ``warp_ready``, each
       slice's under its own column
     - 552
     - x 11.33 to 527.62
   * - south centre
     - M7
     - ``core_rst_n``, ``core_clk``
     - 2
     - x 277.888 and 278.848
   * - north centre
     - M7
     - ``ret_valid``, ``ret_slice``, ``ret_token``
     - 44
     - x 265.54 to 291.33
   * - west
     - M6
     - AHB-Lite, ``hclk``, ``hresetn``, ``scan_in``, ``scan_out``,
       ``scan_en``, ``scan_mode``
     - 109
     - y 73.15 to 113.09
   * - whole die
     - M7
     - ``VDD``, ``VSS``
     - 205 straps each
     - 2.7 um pitch, full height

The slice (slice-26 abstract, the same since slice-11, 132.300 x 67.230 um) has its 121 signal pins on
M5 along its south edge, from x 9.41 to 123.17 um, with ``core_clk`` at the
centre (x 66.144 um). Its supply pins are M6 straps, 20 of ``VDD`` and 19 of
``VSS``, outside the free M6 bands.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``core_clk``
     - 1.111 ns
     - the multiprocessor's core clock
   * - ``hclk``
     - 2.5 ns
     - asynchronous to ``core_clk``
   * - both, in scan shift
     - 10 ns
     - shifted one at a time; chains never mix the clocks

The port budgets count from the mean clock arrival at the top's own
registers. The parent's registers that exchange data with the block must
therefore see each edge when the block's clock pin sees it plus this
insertion delay. The table gives it for ``func`` mode (top-34, with the SPEF
and the SDC's driving cell on the clock port, by the mean arrival that the
SDC itself uses, as the hand-off SDC's first lines give it). The top's
registers lie within 17.2 ps of each other at SS and 24.1 ps at FF (own
clock targets, top-34).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival (ps)
     - clock tree path in the timing model (ps)
   * - ``core_clk``
     - SS
     - 527.9
     - 477.5 to 549.1
   * - ``core_clk``
     - TT
     - 390.2
     - 358.8 to 414.9
   * - ``core_clk``
     - FF
     - 311.9
     - 289.1 to 338.5
   * - ``hclk``
     - SS
     - 131.6
     - 127.7 to 137.5
   * - ``hclk``
     - TT
     - 96.2
     - 93.0 to 100.8
   * - ``hclk``
     - FF
     - 77.2
     - 74.4 to 81.0

The clock tree paths are the rise paths of the timing views of top-34
(eco-top-10's are up to 1.0 ps earlier, as its slice views differ). They run from the earliest to the latest register,
where a slice's registers count at the slice's clock pin plus the min or max
clock tree path of the slice's own view at the same corner, timed without
derates as the rest of the model. Release 1.1's views gave ``core_clk`` only
the arrival at the chosen sink, which for a slice stops at its clock pin:
333.2 to 345.9 ps at SS, about 185 ps short of the registers, and 284.7 ps
(a top register) as minimum against 214.3 ps (a slice pin) as maximum at FF.
``make handoff`` now checks every model it hands off: minimum at most
maximum, and the midpoint of the rise paths within the skew target (5% of
the period) of the mean arrival. Note that the mean arrival counts the
top's own registers alone, so the midpoint may lie below it by the slices'
early registers (14.6 ps at SS in top-34's view). In ``shift`` mode the mean of ``core_clk``
is 528.1 ps at SS, 388.5 ps at TT and 308.7 ps at FF, from 0.2 ps later to
3.2 ps earlier than in ``func``, and that of ``hclk`` is the same.

Port timing
-----------

Every port is registered inside the block. The budgets that the block is
closed to, counted from the mean clock arrival at the block's registers, are
these. Every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - intake
     - 400 ps
     - ``intake_ready`` 500 ps
   * - allocation
     - 450 ps
     - 450 ps
   * - issue report
     -
     - 500 ps
   * - returns
     - 600 ps
     -
   * - ready vector
     -
     - 500 ps
   * - AHB-Lite
     - half of ``hclk``
     - half of ``hclk``
   * - scan, in ``func``
     - 600 ps
     - 500 ps
   * - scan, in shift
     - half of the shift period
     - half of the shift period

Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 10 fF. ``core_rst_n`` has no budget. It is bounded to
one ``core_clk`` period from the pin and has no hold check.

The constraints that we sign off with find the mean arrival while they are
read, with the ``signoff`` command's own Tcl. The hand-off SDC has the
numbers resolved instead, so it needs no other file, and it comes at each
corner because the arrival differs. Its delays count from the clock's edge at
the port. An input's ``-max`` delay is its budget plus the late arrival at a
reference register near the mean, and its ``-min`` delay is the early
arrival. An output's delays are its budget less the same arrivals. In
``func`` at SS, for example, the intake inputs read 965.0 ps (-max, 400 plus
565.0) and 490.8 ps (-min), and ``intake_ready`` reads -65.0 ps and
-490.8 ps (top-34). Each file names its reference registers and arrivals in its first
lines.

``make handoff`` reads every hand-off SDC back on the routed database and
checks that each port's setup and hold slack, at both edges, is within
0.01 ps of the original's, and that every other constraint reads back the
same. It passed on all 24 files of both levels and both revisions (slice-26,
top-34, eco-slice-36 and eco-top-10, in a ``make handoff`` at 37ba607), as did the model check on all 18 clock entries of the 12 models, and ``make handoff-selftest`` shows it failing on budgets left bare.

Power feed
----------

The parent feeds the top from horizontal M8 straps, which cross the top's
vertical M7 straps. The straps must have a pitch of at most 40 um, and one
strap must lie over each row of macro strips: the north slices' macros along
the die's north edge and the south slices' macros along its south edge.
Without that strap, the M7 straps overhang their last feed by the whole
macro strip and the drop in the slices' macros exceeds the budget. The feed
points that sign-off uses are where these straps cross the top's M7 straps.

The die is 556.092 x 185.490 um. The two outer straps are centred on the
macro strips, 17.818 um from the south edge and 17.818 um from the north edge,
and four more divide the distance between them into equal steps of
29.971 um. The straps lie at these heights above the die's south edge.

.. list-table::
   :header-rows: 1

   * - strap
     - y (um)
     - lies over
   * - 1
     - 17.818
     - the south slices' macro strips
   * - 2
     - 47.789
     - the south slices
   * - 3
     - 77.760
     - the spine
   * - 4
     - 107.730
     - the spine
   * - 5
     - 137.701
     - the north slices
   * - 6
     - 167.672
     - the north slices' macro strips

The straps are 30 um apart rather than the 40 um allowed. Nearly all the
current is the slices', which reaches them through the top's M7 straps, and
the drop in the top's grid estimated after placement was 2.1% with the straps
37.5 um apart and 1.9% with them 30 um apart, against the top's 2% share.

The same positions stand in the top's floorplan settings, and the sign-off
configuration takes every crossing of these straps with the top's M7 straps
as a power source.


Static IR drop is shared out as 1% of the supply for the slice and 2% for the
top, per rail, at the power of the sign-off workload. Sign-off feeds the top
at 1,230 crossings on each net as ideal sources, so the drop in the parent's
straps and above is the parent's own.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - ``VDD``
     - ``VSS``
     - run
   * - slice
     - 1%
     - 0.47%
     - 0.32%
     - slice-26
   * - slice, ECO revision
     - 1%
     - 0.36%
     - 0.31%
     - eco-slice-36
   * - top, slices included
     - 2%
     - 0.63%
     - 0.91%
     - top-34
   * - top, ECO revision
     - 2%
     - 0.56%
     - 0.80%
     - eco-top-10

The top draws 220.6 mW at TT on the workload, 214.5 mW of it in the eight
slices (sign-off ``power``, top-34, which counts each slice at the 26.82 mW
of its own run). The ECO revision draws 194.6 mW, 188.4 mW in the slices
(eco-top-10, 23.55 mW each), because the workload runs fewer lookups through
it (5,409 against 8,000 per kcycle).

Metal over the block
--------------------

The top routes on M1 to M7, and its abstract obstructs the shapes that it has
on those layers. These obstructions follow the drawn shapes and leave gaps
that have never been checked against a parent's wires, so the parent must
route over the block on M8 and M9 only.

Inside the top, each slice keeps three horizontal M6 bands free of its own
metal. They lie at these distances from the slice's port edge, which faces
the spine in both rows (slice-26 abstract, the same since slice-11), and hold 350 of the slice's 1,050
M6 tracks.

.. list-table::
   :header-rows: 1

   * - band
     - from the port edge (um)
   * - 1
     - 3.056 to 10.544
   * - 2
     - 13.616 to 21.104
   * - 3
     - 24.176 to 31.600

Only the top's signal wires on M6 may cross a slice, and only inside these
bands. The top's M6 straps stay in the spine and over the edge rows, and M7
over the slices carries the scheduler wires and the top's straps. In top-34
no top shape lies outside the bands, and in slice-26 no slice shape lies
inside them (own checks, ``make targets``). The ECO revision passes the same
checks in eco-top-10 and eco-slice-36 (``make eco-targets``).

Resets
------

* ``core_rst_n`` may be asserted at any time, asynchronously. It must be held
  for at least three ``core_clk`` cycles with the clock running, so that the
  synchronizer and the slices' port registers see it.
* The core reset must also reset every unit that holds the tracker's tokens:
  the load and texture pipelines of the multiprocessor. No return for a token
  given before the reset may arrive after it. Returns during the reset are
  dropped until the core's reset synchronizer releases. A return after that
  for a token that is not outstanding, during the table sweep too, is taken
  and counted as an error.
* ``hresetn`` is the AHB-Lite bus reset. It must be released in step with
  ``hclk``, as the fabric normally supplies it, because the slave uses it
  directly as a synchronous reset.
* While each slice clears its token table after the reset, ``intake_ready``
  and ``alloc_ready`` stay 0. They rise at the pins 68 cycles after the cycle
  in which ``core_rst_n`` rises (69 when the synchronizer resolves late).

Scheduler
---------

The scheduler must keep three rules. The slices check them and count every
violation in RULE_ERRORS.

1. Offer an instruction of a warp only while fewer than two instructions of
   that warp are in the tracker (accepted at intake, and not yet reported on
   ``issue_done_valid``). A full warp then never blocks intake for the other
   seven.
2. Issue a warp only while its ``warp_ready`` bit is 1. The top holds the bit
   at 0 from the cycle after each issue until the slice reports that issue
   done, so the bit is never stale.
3. Treat ``intake_ready`` and ``alloc_ready`` as ordinary valid/ready. The
   slice's queues are as deep as the round trip through the top's
   registers.

Every issue of a warp's oldest instruction is reported on the allocation
interface, long-latency or not. Each issue is reported done on
``issue_done_valid`` with its warp, in the order of acceptance, and the token
of a long instruction comes back on ``alloc_token`` in the same cycle. The
delay is four cycles in this revision, but the scheduler must match reports
and tokens to issues by order, because the changed revision can hold the
allocation stage. Token numbers are 7 bits wide at every port, whatever
``TOKENS`` is.

What is estimated
-----------------

* The register file ``fakeregfile_64x64`` has a typical Liberty view only.
  Both levels read it at every corner, with a 10% derate on its own delays
  instead. Every path through the 32 macros, the slice's timing models at SS
  and FF, and every top figure that rests on them are estimates.
* The macro has no layout in the kit. The GDS holds an empty cell
  ``fakeregfile_64x64`` at each of its 32 places, for the macro's own layout
  to fill, and its LEF is the kit's.
* The top's abstract and timing models have not been read by a parent.
* Both levels of both revisions end in SIGNOFF PASS in their recorded and
  release runs (README), and every own check passed: a top register and a
  slice register lie at most 42.5 ps apart at SS and 43.6 ps at FF in
  top-34 (41.8 and 43.2 ps in eco-top-10), against 55.55 ps. The M4 pads of the slice's register-file landings are
  legal without the register file's pin metal, so the top's ``drc`` no
  longer depends on how the macro is drawn.
