The register block mend at 900 MHz
===================================

Three faults lay in the top's counters and AHB-Lite slave (``sb_counters``,
``sb_ahb_regs``), in both revisions. The held set was copied from the live
counters on the first core edge of a core reset, before the AHB side answered
held accesses with ERROR. A snapshot write that a core reset ended with ERROR
had already written count_enable and count_clear. The two control bits
crossed into the core as two independent synchronizers and were used
together. The mend is in 36f21b6, and the bench tests ``reset_reads`` and
``snapshot_reset`` in 5a6a8fc and 1e01746.

The tests on the RTL before the mend
------------------------------------

``reset_reads`` failed at all ten reset falls, at 1.111 ns, at 1.0 ns and at
1.001 ns with ``hclk`` at 2.504 ns (20 errors each). ``snapshot_reset``
failed in all 12 cases (44 errors with ``+max_errors=500``)::

    RET_ERRORS(0) read 66 with OKAY, address phase 1.90 ns after core_rst_n fell (0.6 ns after an address phase), snapshot 36
    0x004 reads 0x00000003, expected 0x00000001

On the mended RTL the bench passes 16 of 16 items in both revisions, with
the same workload figures (8,000 and 3,951 per kcycle in the base revision,
5,409 and 2,691 in the ECO revision). The third fault is not seen in a
two-state simulation. Its crossing entry now gives the pair's qualifier,
and sign-off's ``crossings`` judges the structure.

The layout
----------

The top holds the changed modules, so both levels were built again from the
checkout at the 900 MHz grade (``make final views``, 8 threads). The slice's
RTL did not change, but the flow had changed since release 1.2, and its
products are built at 900 MHz again (``GRADE`` in ``flow.mk``).

Slice-25 signed off its own timing (``--only slack``: setup +3.4 ps, hold
+5.8 ps), but the reserve target failed on its final database::

    slice_reserve_stage_hold  -47.6 ps to u_matrix.row_vector[579]_reg/D (extracted)  at least 0 ps at SS with the required arrival  FAIL
    slice_reserve_stage_gate   33.1 ps to u_matrix.row_vector[579]_reg/D (extracted)  at least 50 ps at SS               FAIL

Route repair had cloned the driver of a 106 um net of 37 loads on the stage
hold's path. The clone's input stood 48 um from the driver, and its extracted
delay read 181.7 ps where the repair's placement estimate had passed it. The
ECO on slice-25 (eco-slice-33) first stopped in its detailed route on a pin
without access point, on a scan enable net beside the ECO's wires::

    [ERROR DRT-1231] Pin u_allocator.g_record\[51\].block_q\[2\]_reg/SE does not have access point

and the script ended with exit code 0 and no database. With that net routed
again in a new session, the ECO read -62.0 ps at SS, from the same path, the
stage hold arriving 73 ps later than the base's.

Fixes:

* The ECO route stops on DRT-1231 as the flow's route repair does, destroys
  the named net's wires and those of the nets being routed, and routes them
  in a new session (``flow/eco_route_again.tcl``). The ECO rule fails when
  the script ends without its database.
* The slice's route repair runs a second pass from the first pass's routed
  database and its own extraction. On slice-26 that pass started at
  -47.6 ps on the reserve and ended at +5.5 ps with 14 cells resized, 13 of
  them Vt swaps. Buffer removal crashed in that pass (a segmentation fault in
  ``UnbufferMove``) and is left out of it.

The top's placement failed three times on this machine's tools before it
passed:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - result
   * - top-27
     - as release 1.2's flow
     - -5,589 ps before repair, -738.9 ps after it, on ``scan_en`` chained
       through about 60 BUFx16f kept from the placer's first timing-driven
       pass at its first iteration; two buffers not legalized (DPL-0036)
   * - top-28
     - both timing-driven passes virtual
     - +17.6 ps after repair; eight long-wire buffers over the slices not
       legalized at the default reach of 100 rows
   * - top-29
     - the last pass keeps its buffers (``-keep_resize_below_overflow 0.3``)
     - +29.8 ps after repair; three long-wire buffers not legalized
   * - top-30
     - legalization reaches 80 x 40 um at the top, over slice-25's views, 4 threads
     - placed, +19.4 ps

The products
------------

Slice-26 and top-31 were built by ``make final views`` at 8 threads, the
ECO slice by ``make eco-slice`` (eco-slice-34) and the ECO top by
``make eco-top`` (eco-top-7). Each sign-off run is the one that
``make signoff SIGNOFF_FLAGS=--record`` makes, started by hand as each level
was built (``signoff run signoff/CONFIG.toml -j N --record``); their
consoles are ``runs/signoff_7fc9f5c_*.txt`` (the build's commit). The release runs (``--release``)
were not made.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-26
     - eco-slice-34
     - top-31
     - eco-top-7
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup WNS at SS
     - +5.5 ps
     - +5.9 ps
     - +78.4 ps
     - +78.4 ps
   * - hold WNS at FF
     - +5.8 ps
     - +5.7 ps
     - +0.5 ps
     - +0.5 ps
   * - placed cells
     - 26,142
     - 26,142
     - 16,510
     - 16,510
   * - power (leakage)
     - 26.8 mW (0.53 mW)
     - 23.5 mW (0.53 mW)
     - 220.6 mW (0.02 mW of the top's own cells)
     - 194.6 mW (0.02 mW of the top's own cells)
   * - IR drop, worst rail
     - 0.47%
     - 0.36%
     - 0.91%
     - 0.56% and 0.80%

The ECO slice took 58 spares, rerouted 156 nets, and added, removed,
resized or moved no cell (``frozen`` with ``base_layers``, and ``equiv``).

The top's hold of +0.5 ps at FF is on the scan input of a spare flop from
the steering register beside it (``gen_slice[6].u_steer.slice_intake_warp[0]_reg``
to ``spare_g08_SDFHx1_R_1/SI``, in sign-off, the flow's own timing and flat timing alike).

Own checks: the slice's targets passed (23 of 23, the stage hold's reserve
+8.8 ps), every scan chain of both levels and revisions flushed, four-state
passed in both revisions, and flat timing met at SS and FF in both modes
(hold +0.5 ps, at least 27.8 ps across the slice edge). The top's targets
missed one in both revisions (55.8 ps in the ECO revision), which stands in
``signoff/pending``::

    top_core_clk_balance_ss  worst pair 56.4 ps, top registers 518.2 to 544.6 ps, slice registers 494.8 to 574.6 ps  at most 56 ps  FAIL

The balance had left 45.6 ps at SS on the router's extraction
(``clock_balance.rpt``), and 48.5 ps at FF pass on the final database. The
latest slice registers read 14.4 ps later, and the latest top registers
15.2 ps later, once route repair had run and the final database was
extracted. Not attempted: the balance again on the repaired route's
extraction.

The clock balance after route repair (top-32 to top-34)
-------------------------------------------------------

The cause of top-31's miss was read from the balanced and the final
extractions: the eight slice pins read 341.3 to 351.3 ps at SS after the
balance, and 345.8 to 365.7 ps on the final database. The four west slices
(columns 0 and 1, below ``clktrunk_h0_*``) came 14.4 to 16.5 ps later, the
east ones 3.5 to 4.5 ps later. The west trunk nets ``clktrunk_h0_3`` and
``clktrunk_h0_4`` read 3.1 and 4.8 fF on the router's extraction and 6.3
and 7.7 fF on the final one: route repair's hold buffers ``hold4328`` to
``hold4333`` had been routed beside them. No trunk net was routed again.

Fixes (4726385):

- The balance also steps the trunk cells that lie above some but not all
  slice pins, either way, while the sum of the pins' spreads at SS and FF
  narrows by at least 0.1 ps. The slices' own delay chains were at their
  fastest threshold already, so the old step could not bring slice 5 in.
- The top repairs in two passes, as the slice does, and balances its clock
  again between them, on the repaired route's extraction.

Top-32 (4726385, from the route stage of top-31) balanced to 40.7 ps at SS
on the router's extraction. After the first repair pass the pairs read
51.7 ps at SS. The second balance stepped four trunk cells and brought
them to 42.7 ps, and the final database read 42.7 ps at SS and 43.7 ps at
FF (own targets 17 of 17; eco-top-8 on it 42.1 and 43.3 ps, 17 of 17).
Flat timing met at SS and FF in both modes (hold +5.2 ps), and the scan
flush of its top passed. Its recorded sign-off run failed ``slack``: hold
-1.5 ps at SS, in ``func`` and ``shift``, from ``alloc_warp[8]`` to
``gen_slice[2].u_steer.slice_alloc_warp[2]_reg/D``, the only miss of 36
items. The run was stopped before ``mutants`` and ``drc`` ended, and so was
eco-top-8's.

The second repair pass had seen that endpoint at -11 ps against its 5 ps
margin and reported it mended with no buffer on its path. The net
``net1912`` from the input buffer had lost its wire in the pass (the pass
lists it as "no wires"): a buffer tried there was taken out again, and the
net was then timed without its extracted wire. A third repair pass
(top-33, stopped) did the same on the same net.

Fix (39d8b0c): the top ends its route repair with a hold ECO on the
repaired route's own extraction (``flow/hold_eco.tcl``). It puts an
``HB1xp67`` in front of each endpoint under the 5 ps margin at SS or FF,
places only the new cells and routes only the changed nets. It stops if
more than 20 endpoints miss, or if an endpoint has less than 50 ps of
setup. In top-34 it found one endpoint (-0.3 ps at SS in the flow's
timing, the one above) and added ``hold_eco_04355``.

.. list-table::
   :header-rows: 1

   * - figure
     - top-34
     - eco-top-9 (trial)
     - eco-top-10
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF FAIL, on ``levels`` alone
     - SIGNOFF PASS
   * - setup WNS at SS
     - +75.1 ps
     - +75.1 ps
     - +75.1 ps
   * - hold WNS at FF
     - +5.2 ps (``gen_slice[4].u_steer.slice_intake_src[2]_reg`` to the
       scan input of ``u_counters.gen_slice[5].gen_count[0].value_q[13]_reg``)
     - +5.2 ps, the same path
     - +5.2 ps
   * - placed cells
     - 16,513
     - 16,513
     - 16,513
   * - power
     - 220.6 mW
     - 6.2 mW, the slices left out as ``levels`` failed
     - 194.6 mW (each slice at the 23.55 mW of eco-slice-36's run)
   * - IR drop
     - 0.63% VDD, 0.91% VSS
     - not comparable (the slices' power left out)
     - 0.56% VDD, 0.80% VSS
   * - top against slice registers
     - 42.5 ps at SS, 43.6 ps at FF
     - 41.8 ps at SS, 43.2 ps at FF
     - 41.8 ps at SS, 43.2 ps at FF
   * - top registers
     - 518.4 to 535.6 ps at SS (17.2 ps), 299.2 to 323.3 ps at FF
     - the same
     - the same
   * - control mutants
     - 18 of 20
     - 19 of 20
     - 19 of 20

Top-34 was built by ``make final views`` at 39d8b0c, from top-31's route;
slice-26 is unchanged. The ECO top was built by ``make eco-top THREADS=6``.
Every stage key carries the thread count, so that command built the ECO
slice again at 6 threads (eco-slice-35, own targets 16 of 16) in place of
eco-slice-34, and eco-top-9 around it. Eco-top-9's own checks passed
(targets 17 of 17, flat timing at SS and FF in both modes with hold
+5.2 ps and at least 30.2 ps across the slice edge, scan flush). Its
sign-off run passed every check but ``levels``: no run of
``sb_slice-eco`` has judged eco-slice-35's GDS, so the top's ``power`` left
the slices out and the run is a trial (console
``runs/signoff_39d8b0c_trial_gyrfalcon_sb-eco.txt``; its figures were taken
back out of ``runs/signoff.csv``, which keeps eco-top-7's for the ECO top).
``make eco-top`` at the default 8 threads then built the ECO slice again
(eco-slice-36) and the ECO top around it (eco-top-10). Eco-slice-36's final
database has the same SHA-256 as the one that eco-slice-34's sign-off run
judged, but its GDS stream does not, so ``levels`` needed a new run of
``sb_slice-eco`` first. At 37ba607, with no build input changed, the
recorded run of ``sb_slice-eco`` on eco-slice-36 passed with eco-slice-34's
figures (``runs/signoff_37ba607_sb_slice-eco.txt``; ``runs/signoff.csv``
unchanged for it), and so did its release run. The recorded run of
``gyrfalcon_sb-eco`` on eco-top-10 then passed 30 checks, ``levels``
among them (``runs/signoff_37ba607_gyrfalcon_sb-eco.txt``), as did its
release run (``runs/signoff_37ba607_release_gyrfalcon_sb-eco.txt``).
Eco-top-10's own checks passed: targets 17 of 17, eco-slice-36's 16 of 16,
flat timing at SS and FF in both modes (hold +5.2 ps, at least 30.2 ps
across the slice edge), the scan flush of both levels and four-state. A
``make handoff`` on that build passed every SDC and timing model check of
both revisions, and the integration notes now give its figures.

The console of top-34's recorded run is
``runs/signoff_39d8b0c_gyrfalcon_sb.txt``, and its release run
(``--release``) passed too (``runs/signoff_39d8b0c_release_gyrfalcon_sb.txt``).
The release runs of sb_slice and sb_slice-eco, on slice-26 and
eco-slice-34, ran at 4726385 and passed
(``runs/signoff_4726385_release_*.txt``). The top's hold at FF moved from
a spare flop's scan input (+0.5 ps in top-31) to another scan input,
+5.2 ps.
