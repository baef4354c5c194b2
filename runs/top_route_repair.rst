Top: repair on the routed database
==================================

The route repair stage repairs slew, setup and hold on the routed database
with the router's extracted wires, legalizes, takes the wires off the nets
whose cells changed and routes those nets again. It worked on the slice, but
on the top of run top-9 the detailed router reported 1,249 M1 and 446 M2
spacing markers after a repair of 19 nets and left 1,695 after two passes of
about 20 minutes, so the stage skipped levels with hardened blocks (8c17b58). The
cause is the clock tree's non-default rules, as read back by the router.
With those rules taken off the kept wires for the ECO route, the stage now
ends with no marker at the top in two passes, and runs at both levels.

All runs below start from run top-9's ``5_route.odb`` and ``5_route.spef``
(copied into a build folder of their own) and from slice-8's for the slice.
The stage ran on 6 threads on the top and on 5 on the slice, on a machine
shared with other jobs (load 20 to 30 on 15 cores), so its times are longer
than an idle machine gives.

Diagnosis
---------

The markers come without any repair. Read back and routed again with no
change at all (``global_route -start_incremental``, ``-end_incremental``,
``detailed_route``), the top's first pass had found 1,445 markers by 70% of
the die, after 55 minutes on 4 threads; that run was stopped there:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 20% with 599 violations.
       Completing 50% with 1135 violations.
       Completing 70% with 1445 violations.

The same test on the slice gave 3 markers in each of two passes, all on its
two clock nets with a non-default rule, against the VSS rail:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:clknet_0_core_clk net:VSS
           bbox = (36.5710, 21.6090) - (36.6710, 21.6360) on Layer M2

The gap is 27 nm. M2 asks 18 nm, and the tree's rules ``CTS_NDR_*`` ask
twice the spacing on every layer (36 nm on M1 to M3, 48 nm on M4 and M5,
64 nm on M6 and M7). The router tapers a net with such a rule to the
default width and spacing at its pins, and writes the tapered shapes with no
rule, which the DEF shows as ``TAPER``:

.. code-block:: text

   - clknet_0_u_counters.gen_slice\[0\].gen_count\[3\].count_clk ... + NONDEFAULTRULE CTS_NDR_30
     NEW M1 TAPER ( 31833 102681 ) VIA12
     NEW M2 TAPER ( 31833 102681 ) VIA23
     NEW M2 TAPER ( 31833 102681 ) RECT ( -23 -9 0 9 )

The router's database reader skips the per-path rule and gives every shape
of a net the net's own rule (``updateNetRouting`` in OpenROAD's detailed
router), so a kept clock wire is checked at twice the spacing at its pins,
where it was drawn at the default. The router then has to reroute clock
nets among the cells' pins to clear markers that the layout does not have.
The slice has 2 such nets
with 6 pins. The top has 416 with 996 pins, and its final DEF has these
tapered shapes on them:

.. list-table::
   :header-rows: 1

   * - shape
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
   * - pin vias (VIA12, VIA23)
     - 996
     - 788
     -
     -
     -
     -
   * - wires
     -
     - 243
     -
     -
     -
     -
   * - patches
     -
     - 543
     - 80
     - 108
     - 38
     - 1

The earlier attempt's 1,249 M1 markers fit this, since each of the 996
clock pins has a tapered VIA12 whose M1 pad is then held 36 nm from the
cell's other pins. The top's markers themselves were not listed, because
neither run on the top got to a report. The markers are not in the layout,
whose shapes are the ones the first route checked. On the slice, the same unchanged test with the rules taken off the
nets ended its first pass with no marker and stopped.

Two other suspects were ruled out. Pin access is computed again in the ECO
session (``Complete 9992 groups`` against 9989), but the kept wires keep
their own vias, and the slice shows no marker from it. ``drt::check_drc`` on
the read-back databases reports 154 markers on the top and 297 on the slice,
nearly all on one net each, at short wires between two vias (for example an
8 nm gap between the M2 pads of a VIA23 and a VIA12 that a 36 nm M2 wire
joins in the database). The router in its own session reports none of them
(the slice's test above), so they are an artefact of that command and were
not pursued.

Fix
---

The stage (``flow/route_repair.tcl``) now:

- locks every cell whose layout is unchanged around ``detailed_placement``,
  so that only new and resized cells move into free sites, and sets them
  PLACED again after it
- takes the wires off the nets of new, resized and moved cells and of nets
  whose pins changed, and keeps the nets of cells that only swapped Vt in
  place (same pins and obstructions), listing each net and its reason in
  ``reports/route_repair_nets.rpt``
- takes the non-default rule off every net that keeps its wires before
  ``detailed_route``, and puts it back after it, so the kept clock wires are
  checked at the default spacing they were tapered to
- fails when a marker remains or a net is not routed, and no longer skips a
  level with hardened blocks

The rule is taken off only for this route. A rerouted net can then pass a
kept clock wire at the default spacing rather than the rule's double, which
at the top concerns the 12 nets below. None of the rerouted nets has a rule
of its own; one that had would keep it.

Results
-------

On the top, the committed stage repaired one slew and four setup and four
hold endpoints with 3 new hold cells (RSZ-0032 counts 2), 3 resized cells
and one Vt swap in place. Legalization moved one resized inverter by 54 nm:

.. code-block:: text

   12 nets routed again, see build/gyrfalcon_sb/reports/route_repair_nets.rpt; 1 cells swapped Vt in place
   416 nets keep their wires without their non-default rule for this route
   [INFO DRT-0199]   Number of violations = 14.
   Viol/Layer          M2     M3
   EOL                  1      0
   Recheck              0      3
   Short                0      4
   eolKeepOut           6      0
   [INFO DRT-0199]   Number of violations = 0.

.. list-table::
   :header-rows: 1

   * - run
     - nets routed again
     - markers by pass
     - time
   * - top-9 attempt (before the fix)
     - 19
     - 1,695 after two passes, stopped
     - about 20 min a pass
   * - no change, rules kept
     - 0
     - 1,445 at 70% of the first pass, stopped
     - 55 min to that point, 4 threads
   * - committed stage
     - 12
     - 14, 0
     - 19.4 and 17.7 min a pass, 40.5 min for the stage, 6 threads
   * - slice-8's stage (before the fix)
     - 68
     - 206, 14, 8, 0
     - 7.6 min of routing
   * - slice, committed stage
     - 28
     - 162, 7, 5, 0
     - 11.0 min of routing, 15.1 min for the stage, 5 threads

Besides the 12 nets, the router rerouted 5 kept nets to clear the first
pass's markers: the 4 nets of the Vt-swapped cell ``c277`` and one
neighbour (``net1929``). Every other kept net has the same wire and via
shapes as before, every net is routed, and the 416 rules are back on their
nets in the saved database. The first pass's markers were not listed, since
the router writes its report only for the last pass. Only new and resized
cells moved: the cells that were PLACED before are PLACED again, and the
5,295 LOCKED ones stay LOCKED.

Timing from the stage's ``reports/route_wns.rpt`` and, after the route, from
the stage's database extracted by ``flow/extract.tcl`` in a session of its
own:

.. list-table::
   :header-rows: 1

   * - top
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at SS (ps)
     - hold WNS at FF (ps)
   * - before repair (top-9's wires extracted)
     - -24.6
     - -65.1
     - -8.6
     - -13.7
   * - after repair, before routing again (stage)
     - +8.4
     - 0
     - +27.2
     - +5.6
   * - after routing again, extracted
     - +8.0
     - 0
     - +23.2
     - +0.2

The extracted database has no slew, capacitance or fanout violator
(``report_check_types -violators``). Hold at FF kept 0.2 ps of its 5 ps
margin once the new wires were extracted.

On the slice the stage inserted 13 hold buffers, resized one cell up and
swapped 9 in place. It routed 28 nets again against the 68 of slice-8's
stage, because cells that keep their layout no longer move in legalization
and a Vt swap keeps its wires:

.. list-table::
   :header-rows: 1

   * - slice
     - setup WNS at SS (ps)
     - setup TNS at SS (ps)
     - hold WNS at FF (ps)
   * - before repair (slice-8's wires extracted)
     - -19.2
     - -47.3
     - -1.6
   * - after repair, before routing again (stage)
     - +7.3
     - 0
     - +5.1
   * - after routing again, extracted
     - +7.4
     - 0
     - +5.1

What failed or was not checked
------------------------------

- The first trial of the fixed stage routed clean in the same two passes
  (14 markers, then none), but the script was edited while it ran and its
  end after ``detailed_route`` failed, so its database was not used.
- Every pass of the ECO route still visits the whole die: the first two take
  about 20 minutes each on the top and the rest are short. Routing the
  changed nets in a session where the other nets are special (as the ECO
  notes of the sign-off help describe) was not tried.
- The final top (fill, GDS, sign-off) has not been rebuilt with the
  repaired database, so the misses of run top-9 stand in the pending list.
- The repaired wires were not checked against the clock rule's double
  spacing.
