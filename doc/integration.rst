Integration notes
=================

These notes list what the multiprocessor around ``gyrfalcon_sb`` must provide
and keep. The port behaviour is in the interface note.

Resets
------

* ``core_rst_n`` may be asserted at any time, asynchronously. It must be held
  for at least three ``core_clk`` cycles with the clock running, so that the
  synchronizer and the slices' port registers see it.
* The core reset must also reset every unit that holds the tracker's tokens:
  the load and texture pipelines of the multiprocessor. No return for a token
  given before the reset may arrive after it. Returns during the reset are
  dropped. A return that arrives later for a token that is not outstanding is
  counted as an error.
* ``hresetn`` is the AHB-Lite bus reset. It must be released in step with
  ``hclk``, as the fabric normally supplies it, because the slave uses it
  directly as a synchronous reset.
* After ``core_rst_n`` is released, ``intake_ready`` and ``alloc_ready`` stay 0
  for about 70 cycles while each slice clears its token table.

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

Port timing
-----------

Every port is registered inside the block. The budgets that the block is
closed to, counted from the mean clock arrival at the block's registers, are
these.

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
   * - returns
     - 600 ps
     -
   * - ready vector
     -
     - 500 ps
   * - AHB-Lite
     - half of ``hclk``
     - half of ``hclk``
   * - scan, in shift
     - half of the shift period
     - half of the shift period

Every input is driven by the equivalent of ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 10 fF.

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

Pins and views
--------------

Scheduler pins lie on the south edge, each slice's under its column. Returns
enter at the north centre. AHB-Lite, ``hclk``, ``hresetn`` and the scan ports
are on the west edge, ``core_clk`` and ``core_rst_n`` at the south centre.
The hand-off holds the GDS, LEF, Liberty for each corner, the netlist, SPEF
and SDC of each level.
