Top: pin access, global routing and the register tree
=====================================================

Run top-9 took the top from synthesis to GDS with ``make final
LEVEL=gyrfalcon_sb`` on 8 threads, on the flow of c39102a, with the routed
slice of run slice-8 read from its abstract and its SS, FF and TT timing
views. The three faults that stopped runs top-5 to top-8 (see
``top_first_route.rst``) were found and fixed first. Their causes were
found in scratch runs of the top, placed with the slice's placement views,
so the figures of those trials are marked as trials. Timing is at SS for
setup and FF for hold. Every figure that rests on the slice's views is an
estimate, because the slice's register files have a typical view only.

Pin access
----------

The abstract's M5 obstructions stood 24 nm from each slice pin. M5 asks
72 nm between a wire and metal wider than 25 nm, and the obstructions
between the pins are 792 nm wide, so on some pins the router found no legal
access point. On one placed top, ``pin_access`` with the old abstract
stopped on the same two pins as run top-8, and with 72 nm of free M5 beside
each pin it completed:

.. code-block:: text

   old abstract:  [ERROR DRT-0073] No access point for gen_slice\[0\].u_slice/alloc_ready (sb_slice).
                  [ERROR DRT-0073] No access point for gen_slice\[4\].u_slice/alloc_ready (sb_slice).
   new abstract:  [INFO DRT-0166] Complete pin access.

No wire of another net fits in 72 nm beside a pin, so only the pin's own
wire can enter that space. A first version also kept the slice's own M5 out
of it with obstructions that abutted each pin. The slice's detailed route
then stayed at 246 violations for 17 passes, so those obstructions were
dropped (ee38f61). The slice itself is unchanged by the fix: run slice-8
gives the same figures as slice-7, and its whole ``signoff run`` ends in
SIGNOFF PASS (its console is not kept). The later flow changes of this
record apply to the top alone. A rebuild of the slice from its floorplan on
the flow of d543f46, in a second build folder, gave the same DEF, netlist,
abstracts and timing views byte for byte, and the same SPEF apart from its
date line.

Global routing
--------------

With pin access fixed, the trial's global route overflowed on M5 and M7 in
every gcell column over the south row of slices, where the scheduler wires
cross on M7, and the congestion report gave the M7 capacity there as 0:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M5              800475         57134            7.14%             0 /  2 / 14153
   M7              577404         39582            6.86%             1 /  3 / 16636
   Total          4339286        359636            8.29%             4 /  7 / 31598

The global router closes the layer above a macro's obstructions as well.
Read on the same placed top, M7 had these resources:

.. list-table::
   :header-rows: 1

   * - slice abstract
     - M7 resources
     - overflow after 3 passes
   * - as written, M6 obstructed outside the three bands
     - 841,926
     - 31,629
   * - one M6 obstruction over the whole slice
     - 484,374
     - 46,492
   * - no M6 obstruction
     - 1,566,198
     - 0
   * - no M6 obstruction, and the same rectangles as the top's own blockages
     - 1,566,198
     - 0
   * - no slices at all
     - 2,633,946
     - not routed

The top now reads a copy of the abstract without the M6 obstructions
(``sb_slice_no_m6.lef``) and lays the hand-off abstract's M6 rectangles
over each copy as its own blockages, so that M6 over a slice stays free only
in its reserved bands. Removing the M7 supply straps instead changed the
overflow by less than 1%.

Register tree
-------------

In the trial, the tree builder's second level drove 14 leaf buffers spread
along a quarter of the spine, and one of those wires alone took 89 ps at FF.
The registers of the leaves spread over 81 ps at SS, and the steering
registers at the ports came late against the mean arrival from which the
port budgets count. Two changes followed:

- the tree is buffered every 40 um (``-distance_between_buffers``), and
- each leaf buffer, and each clock gate hung on the tree, whose registers see
  the edge early is delayed by BUFx2 cells at its input, one a pass, until
  its registers' mean arrival is within 7.5 ps of the latest one.

In run top-9:

.. code-block:: text

   leaf balance: 623 buffers in 4 passes, 306 groups from 575.4 to 671.5 ps, now 664.1 to 689.9 ps
   gen_slice\[0\].u_slice: clock pin at 473.7 ps after 4 delay buffers, registers near 668.3 ps against 676.7 ps
   gen_slice\[4\].u_slice: clock pin at 498.8 ps after 4 delay buffers, registers near 693.4 ps against 676.7 ps

Hold
----

An input port's delay counts from a register's clock pin, and the 5%
derates on the part of the two clock paths that they do not share ask for
about 40 ps of delay at FF on every input, however well the tree is
balanced. With buffers alone that had taken 2,245 cells in run top-8, which
did not fit beside the port rows. The hold buffer cells (HB1xp67 to
HB4xp67) are now freed for hold repair, and hold is repaired at the top
again:

.. code-block:: text

   [INFO RSZ-0046] Found 1339 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 28 hold buffers.
   SS setup WNS 5.4 TNS 0.0 hold WNS 10.2 ps
   FF setup WNS 242.5 TNS 0.0 hold WNS 9.1 ps

Routing and finish
------------------

Global routing ended with no overflow on any layer, and its repair took
setup from -146.1 ps back to -1.0 ps at SS (estimated from the global
routes). Hold repair there left 153 endpoints at up to -17.0 ps at FF
(RSZ-0064), all at input ports. Detailed routing took 72 minutes:

.. list-table::
   :header-rows: 1

   * - pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
   * - violations
     - 4,477
     - 606
     - 357
     - 10
     - 3
     - 3
     - 0

With the router's own wires extracted, setup at SS came to -24.6 ps (TNS
-65.1 ps) and hold at FF to -13.7 ps. The repair on the routed database
changed 19 nets (one slew and four hold endpoints), but the detailed router
that followed reported 1,249 M1 and 446 M2 spacing markers, which it brought
only to 1,695 in two passes of about 20 minutes each, though the routed
database had no marker. The run was stopped there. The cause, the clock
tree's non-default rules as the router reads them back, was found later
(``top_route_repair.rst``). The route repair stage now leaves a level with hardened blocks as
routed (8c17b58), so the top went to fill and GDS without it. The stages up
to detailed routing were not run again for that change: their inputs are
unchanged, and their keys were brought back to the same content.

The first whole ``signoff run`` of the top then found the south-row slices
misplaced in the GDS (``lvs``: "gen_slice[4].u_slice (sb_slice) is not at
its place in the GDS, ... only the GDS has a sb_slice at 1.296 2.700 um").
KLayout's DEF reader had mirrored each of them about its DEF location as if
the slice had no height, since the slice's LEF view gives it no geometry in
that session. The GDS step now places each block copy from its LEF outline
(32ee267). The same run failed ``macros``, because the configuration named
the abstract with the M6 obstructions rather than the one the layout was made
with, and ``structure`` on 42 AHB inputs that the slave does not read, which
are now listed with their reasons. With these fixes, ``structure`` and
``macros`` pass (``--only`` run).

Sign-off and own checks
-----------------------

The second whole ``signoff run`` of the top, on the fixed GDS (its console
is not kept, and its figures are in the table below), ends in SIGNOFF FAIL:
25 checks pass, and ``slack``, ``clocks`` and ``electrical`` fail only on
their pending rows.

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - ``slack``
     - setup -9.8 ps at SS on 2 of 7,112 endpoints, hold -17.6 ps at FF on
       2 of 7,104 endpoints, all at the allocation inputs of slice 3
     - no repair after routing at the top
   * - ``electrical``
     - slew 0.390 ns against 0.32 ns on one net
     - an INVx1 drives 70 um of wire to its repeater at the port row; no
       repair after routing
   * - ``clocks``
     - clock slew 64.5 ps at TT against 60 ps on 10 return registers
     - one leaf buffer drives the whole return register strip
   * - ``drc``
     - 2,744 markers of M4.W.3 in the 213 sampled windows
     - all inside the slices' register-file footprints, at the slice grid's
       vias onto the macros' M4 supply pins; the slice's own run shows none,
       and the reason is not found

The misses are now pending rows, so the next whole run can end no better
than SIGNOFF OPEN. It has not been run.

The project's own checks on the final top:

.. code-block:: text

   PASS flush chain 0: 7056 cycles, not inverting, traced 7056 flops and 7056 inversions
   PASS flush chain 4: 3146 cycles, not inverting, traced 3146 flops and 3146 inversions
   PASS flush chain 5: 53 cycles, inverting, traced 53 flops and 53 inversions
   flat SS func: setup WNS -1.7 TNS -1.7 ps, hold WNS -22.9 TNS -22.9 ps, across the slice edge setup 241.8/102.7/448.2 hold 78.7/46.3/211.5 ps (top to slice/slice to top/slice to slice)
   flat FF func: setup WNS 239.9 TNS 0.0 ps, hold WNS -17.6 TNS -21.3 ps, across the slice edge setup 587.7/335.3/731.0 hold 16.5/9.7/97.7 ps (top to slice/slice to top/slice to slice)
   top_core_clk_ss          skew 66.6 ps, insertion 408.9 to 475.5 ps over 3148 sinks (extracted)
   top_core_clk_balance_ss  worst pair 141.3 ps, top registers 408.9 to 475.5 ps, slice registers 350.4 to 550.2 ps
   top_m6_over_slices       8 slices with 3 free bands each, 0 top shapes outside them
   top_ir_share_VDD         0.62% (sign-off ir)
   top_ir_share_VSS         0.88% (sign-off ir)

All six chains flush, and every worst slack across the slice edge is
positive in flat timing, so the slice's abstract and views serve the top.
The top's registers spread over 66.6 ps at SS once routed, against 26 ps in
the placement estimate on which the leaf balance was judged, and the slices'
own 67.6 ps of spread keeps the balance between the levels at 141.3 ps. Both
stand as pending rows. ``make views LEVEL=gyrfalcon_sb`` wrote the top's
abstract and its three timing views. ``make handoff`` was not run in this
session.

.. list-table:: before and after
   :header-rows: 1

   * - figure
     - top-8 (bb6354b)
     - top-9 (32ee267)
   * - stage reached
     - clock tree; global route stopped in pin access
     - routed, GDS, whole sign-off
   * - hold buffers asked at the clock tree
     - 2,245 (did not fit)
     - 28
   * - hold WNS at FF after the clock tree
     - -74.9 ps (not repaired)
     - +9.1 ps
   * - global route overflow
     - not reached
     - 0
   * - setup WNS at SS, sign-off
     - not reached
     - -9.8 ps
   * - hold WNS at FF, sign-off
     - not reached
     - -17.6 ps
