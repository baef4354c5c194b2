Spare-cell fabric and setup reserve (release 1.1)
=================================================

Release 1.0 carried 50 spare gates in five clusters at the slice's expected
ECO sites and none at the top, and its ECO (eco-slice-7) used 3 of them,
placed 34 new cells and 5 new flops, and closed setup with three threshold
swaps. Release 1.1 replaces the clusters with a fabric of spare groups at both
levels and closes the paths that the known changes touch with a setup reserve.
The fabric and the reserve are described in ``doc/plan.rst`` (Spare-cell
fabric), and this record gives the runs that built them.

Run slice-12: the first fabric
------------------------------

Run slice-12 built the slice with the fabric of facfc0e (``make final views
LEVEL=sb_slice``, 8 threads) and a reserve whose stage-hold set was every path
from the ``free_count`` registers. The place stage laid out 36 groups: the
7 x 4 grid, seven fast groups (four write ports, ``alloc_ready``, the write
masks and the clear depths) and one group for six cells west of bank 1 that
were 18 um or more from the grid after global placement.

.. code-block:: text

   spare_g15 full 16 cells at 28.97 36.99: grid 1,2, moved off a macro
   spare_g22 full 16 cells at 23.06 58.02 in fence bank_0: grid 1,3, moved off a macro
   spare_g35 full 16 cells at 36.69 49.65: 6 cells beyond 18 um, 6 of them here
   groups 36, spare cells 590

The 72 spare flops were stitched into the four chains (900, 900, 900 and 898
flops), the tree builder took all of them as sinks (no ODB-0370), and the
tree's repair stage then fixed them (``72 spare flops fixed``). The own
targets all passed on the final database, and the whole sign-off run (own
output folder, 4 cores) ended in SIGNOFF PASS with setup +6.5 ps and hold
+5.2 ps, ``equiv``, ``structure``, ``lvs`` and ``rtl`` among the 29 checks.

The reserve figure showed that the stage-hold set was the wrong one. The paths
from ``free_count`` kept 123.5 ps, but the ECO's gates sit on the two nets
that follow the hold (``_08415_`` and ``_05958_``, driven by
``u_allocator.c8460`` and ``u_allocator.c4448``), and the paths from the head
registers through them kept only 16.0 ps:

.. code-block:: text

   slice_reserve_stage_hold    123.5 ps to u_matrix.row_vector[1199]_reg/D (extracted)   (paths from free_count)
   slice_reserve_stage_hold    16.0 ps to u_allocator.g_record[0].u_gate.u_icg/ENA (extracted)   (paths through the hold nets)

The stage-hold set is now every path through the hold nets, which the place
stage finds after the stitch with the ECO's own simulation
(``flow/reserve_nets.py`` with ``flow/netsim.py``).

First starts of the clean build
-------------------------------

Two starts of ``make signoff SIGNOFF_FLAGS=--record`` on fresh clones
stopped, and were thrown away with their build folders:

* At e783a4c the slice's global-route stage stopped in hold repair on a
  spare flop, which is dont_touch after the tree:

  .. code-block:: text

     [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_matrix.row_valid\[6\]_reg/QN'.

  The net of ``u_matrix.row_valid[6]_reg/QN`` feeds the SI of
  ``spare_g32_SDFHx1_R_1``.
* The same fault came up at the top, in ``repair_design`` at a spare flop's
  SE, in a run of the top on slice-12's views (top-16):

  .. code-block:: text

     [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'spare_g06_SDFHx1_R_0/SE' is dont_touch. Cannot insert a buffer.
     [ERROR RSZ-3006] Failed to insert buffer before loads for net net2137

Every repair after the tree (global route and route repair) now frees the
spare flops and fixes them again after it, with any change of master undone
(``free_spare_flops`` and ``fix_spare_flops`` in ``flow/common.tcl``). The
third start, at fd55ec3, is the release build below.

The first release build
-----------------------

The third start, on a fresh clone of fd55ec3 with an empty build folder,
was stopped twice more, and each time the clone was brought forward and
``make signoff SIGNOFF_FLAGS=--record`` went on from the stages that were
built:

* Sign-off of its slice read a slew of 331.7 ps against 320 at
  ``g_bank[3].u_bank.c765/B``, on a net of 92 um that the router's own
  extraction had passed. Route repair now repairs slew and capacitance with
  a 10% margin (19c6ff3), and the slice went on from its route repair.
* Sign-off of its ECO slice read a slew of 348 ps on ``clear_backlog_n``:
  the spare flop's x1 QN drove ``alloc_ready``'s gate 87 um across the
  slice. Loads over 30 um from a taken spare flop now hang on a spare buffer
  near it (d28242c), and the ECO stages ran again.

The runs of this build are slice-13, eco-slice-10, top-17 and eco-top-3.

Slice
~~~~~

The slice's fabric is that of slice-12, cell for cell up to the stitch: 36
groups, 590 cells and 72 flops. The reserve held everywhere, and the paths
through the hold nets kept twice what was asked:

.. code-block:: text

   slice_reserve_stage_hold    51.3 ps to u_allocator.g_record[2].u_gate.u_icg/ENA (extracted)
   slice_reserve_write_port_0  406.7 ps to g_bank[0].u_bank.u_ram.u_macro/wmask_in[16] (extracted)
   slice_reserve_write_port_1  332.1 ps to g_bank[1].u_bank.u_ram.u_macro/wmask_in[16] (extracted)
   slice_reserve_write_port_2  337.0 ps to g_bank[2].u_bank.u_ram.u_macro/wmask_in[47] (extracted)
   slice_reserve_write_port_3  301.6 ps to g_bank[3].u_bank.u_ram.u_macro/wmask_in[13] (extracted)
   slice_reserve_alloc_ready   229.4 ps to u_allocator.alloc_ready_reg/D (extracted)

The write-port selects and ``alloc_ready`` were never close: their worst
paths start at the allocator's registers and end at the macro's write pins
or one register away. The stage hold's worst path ends at the enable of a
record clock gate in the allocator.

Top
~~~

The top's fabric has 35 full groups in the two spine rows (34 on the grid
and one for the port buffers at the west edge, which the layout counts by
their pins) and 20 small groups in the port rows, 660 cells. At the final
database they are 3.98% of 16,567 cells; after placement, before the tree
and the hold buffers, they were 4.71% of 14,021. Every spine cell lies
within 26.38 um of a full group and every port-row cell within 28.16 um of
a group; three cells in the channels between slices are outside both
scopes and are not checked. The 70 spare flops are on the ``core_clk``
chain (68) and the ``hclk`` chain (2), and the scan flush of the top's six
chains passed.

Both tops' recorded runs failed ``electrical`` alone, on the scan enable of
the status counters at the west end:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 168 s
           fail slew/func/SS: 37 pins over; worst u_counters.gen_slice[0].gen_count[3].value_q[24]_reg/SE 0.4235 ns (at most 0.32)

All of them hang on ``net517``, which a BUFx16f (``load_slew533``) drives
to 65 loads and 100 fF. The route-repair stage runs ``repair_design``
before it estimates any parasitics (``EST-0027``: wire load models), so it
found 8 slew misses and not this one. The fix, ``repair_design`` on the
routed wires, changes the route-repair stage of both levels, and the miss
stands in ``signoff/pending`` until the next build. The own target of the
clock balance at FF also missed, by 0.5 ps (56.5 ps between a top register
and a slice register, against 56 ps).

The second release build
------------------------

The two misses of the tops were fixed in the flow, and release 1.1 was
built again by ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone
of 7b50bad in an empty build folder. The make was brought forward three
times, and each time went on from the stages that were built:

* 7b50bad: global route repeats ``repair_design`` after its timing repairs,
  and route repair repeats it after its own on the global router's
  estimate. The balance's early side keeps 9 ps. The slice's route repair
  stopped there, since the router's estimate is refused once a repair has
  begun:

  .. code-block:: text

     [ERROR EST-0005] Run global_route before estimating parasitics for global routing.

  Read in a pass of its own after the first incremental route, the same
  estimate broke on a net whose kept guides miss two of its pins
  (``RSZ-0074``), so d62052d reads the placement estimate in that pass.
* A trial on a copy of top-17's build from global route on, with slice-13's
  views and the flow of d62052d (run top-18), showed the first fix at work.
  The global-route stage's second pass found 2 nets, and no scan-enable
  pin was over the limit there (top-17 had 66 pins over, most of them scan
  enables). The 32 pins left over the limit at that estimate, all in the
  AHB registers, read under it once routed. The balance at FF
  still read 56.3 ps, because the registers earliest at FF are not those
  earliest at SS: their SS arrivals lay 2.7 ps above the earliest. 0b8544b
  keeps 15 ps on the early side.
* The same trial with 0b8544b (run top-19) read 55.1 ps at FF and 43.4 ps
  at SS in the own balance target. Sign-off's ``electrical``, run alone on
  it, still found 8 scan-enable pins over:

  .. code-block:: text

     fail slew/func/SS: 8 pins over; worst u_counters.gen_slice[4].gen_count[1].value_q[4]_reg/SE 0.3372 ns (at most 0.32)

  The net is ``net439``: a BUFx16f at x = 86 um drives 35 loads from
  x = 23 to 77 um on 29 fF of wire, with 48 ps at its output and 337 ps at
  the far end. No estimate of the resizer shows that slew: the placement
  estimate read the net under the limit. 285578b has route repair buffer
  the far loads of every net of more than eight loads that the extraction
  reads over the limit; on top-19's database that is ``net439`` alone, 29 of
  its 35 loads behind one BUFx4 at their centre, and no net of the slice.

The slice's products at 285578b are byte for byte those of slice-13 (the
same DEF, netlist and timing views): its global route found no slew miss
in the second pass, and no net of its route repair was over the limit in
either new pass. The ECO slice is therefore that of eco-slice-10 too. The
runs of this build are slice-14, eco-slice-11, top-20 and eco-top-4.

The two tops' recorded runs failed ``electrical`` on one item alone:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 72 s
           fail pending/slew/*: nothing fails under the pending row gyrfalcon_sb*:electrical:slew/*: remove the row

Every slew item passed. The rows of the slew and of the clock balance were
removed (19e6de2), and ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_SLICE_JOBS=7`` ran on the same build from a clone at that commit:
SIGNOFF PASS at ``sb_slice`` (29 checks), ``sb_slice-eco`` (30),
``gyrfalcon_sb`` (30) and ``gyrfalcon_sb-eco`` (31). Its own checks passed
at both levels of both revisions but for one row of the ECO top:

.. code-block:: text

   top_core_clk_balance_ff  worst pair 56.3 ps, top registers 294.1 to 313.4 ps, slice registers 294.5 to 350.4 ps  at most 56 ps  FAIL

The ECO top keeps the base top's clock tree, and the ECO slice's latest
register lies 1.3 ps later at FF than the base slice's (350.4 ps against
349.1 ps). The miss stands in ``signoff/pending`` as a row of the ECO
revision alone (``eco/top_core_clk_balance_ff``, 6bd416e), since both
revisions name their rows alike; ``make eco-targets`` on the same build then
read OPEN (16 of 17 met, 1 pending).

.. list-table:: Release 1.0 against release 1.1, from the sign-off runs and own targets of each release's build
   :header-rows: 1

   * - figure
     - 1.0 (slice-11, top-15, eco-slice-7, eco-top-2)
     - 1.1 (slice-14, top-20, eco-slice-11, eco-top-4; the slices are those of slice-13 and eco-slice-10)
   * - spares, slice
     - 50 gates in 5 clusters, no flop
     - 36 groups: 446 gates, 72 ties, 72 flops (590 cells, 2.29% of 25,753); every cell within 17.54 um of a group
   * - spares, top
     - none
     - 55 groups (35 full, 20 small): 480 gates, 110 ties, 70 flops (660 cells, 3.98% of 16,571); spine cells within 26.38 um of a full group, port-row cells within 28.16 um of a group
   * - placed cells, slice and top
     - 25,303 and 15,741
     - 25,753 and 16,571
   * - slice setup and hold WNS (sign-off ``slack``)
     - +7.8 ps and +5.0 ps
     - +5.6 ps and +5.3 ps
   * - reserve on the paths through the stage hold
     - +7.8 ps (the base's worst path through the hold into the wake matrix)
     - +51.3 ps (own target, at least 25 ps)
   * - reserve on the write-port selects and ``alloc_ready``
     - not measured
     - +301.6 ps and +229.4 ps
   * - top setup and hold WNS (sign-off ``slack``)
     - +38.4 ps and +5.0 ps
     - +42.5 ps and +6.1 ps
   * - slice clock skew at SS and FF (own target, at most 56 ps)
     - 50.4 ps and 38.6 ps
     - 48.4 ps and 37.8 ps
   * - top clock skew at SS and FF
     - 29.1 ps and 25.1 ps
     - 17.8 ps and 19.3 ps; against the slice registers 43.6 ps and 55.1 ps (own target at most 56 ps)
   * - static IR drop, slice VDD and VSS (sign-off ``ir``)
     - 0.87% and 0.30%
     - 0.48% and 0.32%
   * - static IR drop, top VDD and VSS
     - 0.62% and 0.89%
     - top 0.62% VDD and 0.89% VSS (fed at the parent's strap crossings)
   * - power, slice and top (sign-off ``power``, TT)
     - 26.30 mW and 216.09 mW
     - 26.41 mW and 217.21 mW (ECO 191.15 mW against 190.07 mW)
   * - ECO: spares taken, new cells, swaps
     - 3 gates, 34 new cells (5 of them flops), 3 swaps
     - 18 gates, 5 flops and 4 ties (27 spares), 13 new cells (no flop), 307 swaps (272 cells resized)
   * - ECO slice setup and hold WNS
     - +5.2 ps and +5.0 ps
     - +2.1 ps and +4.1 ps
