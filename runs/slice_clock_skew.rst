Slice clock skew at SS
======================

The slice's clock tree drives 3,526 registers and the eight clock pins of the
four register-file macros. 104 clock gates sit on it: 96 on the token records
and the row metadata, with 9 to 11 registers each, and one on each macro's
read and write clock. Run slice-8 missed the own clock target at SS, with
67.6 ps of skew against 56 ps on the extracted final slice (107.5 to 175.1 ps),
and the latest sinks were the macros' clock pins and the gated registers.

We took slice-8's placement (``3_place.odb``) and ran the clock tree, its
repair and the global route by hand with the environment that ``flow.mk``
exports, at 4 threads. The flow of c8f0188 on that placement gave exactly
slice-8's reports, so it serves as the reference below. Skew was judged with
``scripts/clock_targets.tcl`` on ``4_cts.odb`` and ``5_1_grt.odb``, which has
no wires yet, so the script gives its placement estimate (clock wires as M4).
A scratch copy of the script, global-routing the database and reading the
global-route estimate instead, gave the second pair of figures. Neither
detailed routing nor extraction was run.

Cause
-----

The tree was built for the 2,630 free registers alone, and each gate was then
hung on the input net of the leaf buffer nearest to it. The record registers
fill the north of the core, where no free register lies, so the tree had no
branch there. Their gates were hung on three branches 20 um to the south, 23,
24 and 27 gates on each, and those branch buffers came out 15 ps later than
the others, with another 20 ps of wire to their last loads. The RVT gate cells
added to this. At SS on the placement estimate:

.. code-block:: text

   L3 clkbuf_4_12_0_core_clk  BUFx12_ASAP7_75t_L  in 93.3 out 141.6 loads 146.5..166.1  gates 27 bufs 7
   L3 clkbuf_4_11_0_core_clk  BUFx12_ASAP7_75t_L  in 94.5 out 128.1 loads 129.2..130.6  gates 0  bufs 8

   leaf buffers:   delay mean 39.9 ps, input mean 133.8 ps (BUFx8, 21 loads)
   register gates: delay mean 51.9 ps, input mean 153.7 ps (ICGx3_ASAP7_75t_R, 9 to 11 registers)
   macro gates:    delay mean 86.7 ps, input mean 167.0 ps (ICGx5_ASAP7_75t_R, one 25 fF pin)

   free registers  160.7 to 219.0 ps, mean 177.3
   gated registers 173.6 to 230.0 ps, mean 206.3
   macro pins      252.6 to 261.3 ps

Fix
---

The gates are still taken off the clock before the tree is built, but their
registers are put on the clock in their place, so that the tree builder
clusters them and runs branches to them (3,526 sinks, 177 leaf buffers). The
registers then go back behind their gates, the 24 leaf buffers left without
registers are removed with their dummy loads, and each gate is hung one level
above the nearest remaining leaf buffer, as before. The gate cells are LVT,
like the tree: ICGx5_ASAP7_75t_L for registers (about 37 ps, against 40 ps for
a leaf buffer) and ICGx8DC_ASAP7_75t_L for a macro's clock pin (about 37 ps).

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 3526 sinks.
   [INFO CTS-0019]  Total number of sinks after clustering: 177.
   [INFO CTS-0102]  Path depth 3 - 4
   104 clock gates hung above 153 leaf buffers, 24 leaf buffers removed

   free registers  172.2 to 209.1 ps, mean 184.6
   gated registers 174.9 to 203.4 ps, mean 189.1
   macro pins      185.6 to 204.4 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice-8 flow (c8f0188)
     - this change
   * - skew at SS, placement estimate (4_cts and 5_1_grt)
     - 100.5 ps (160.7 to 261.3)
     - 36.9 ps (172.2 to 209.1)
   * - skew at FF, placement estimate
     - 59.7 ps (93.0 to 152.7)
     - 28.9 ps (98.9 to 127.8)
   * - skew at SS, global-route estimate
     - 105.6 ps (162.9 to 268.4)
     - 47.3 ps (175.6 to 223.0)
   * - skew at FF, global-route estimate
     - 64.1 ps (93.4 to 157.5)
     - 41.7 ps (101.5 to 143.2)
   * - skew at SS and FF, extracted final
     - 67.6 ps, 31.4 ps (slice-8)
     - not routed
   * - insertion delay at SS, tree stage's report_clock_latency
     - 145.0 to 278.0 ps
     - 155.1 to 221.8 ps
   * - setup WNS at SS after the tree's repair
     - +15.1 ps
     - +15.4 ps
   * - hold WNS at FF (SS) after the tree's repair
     - +10.0 ps (+14.2 ps)
     - +10.0 ps (+28.2 ps)
   * - setup WNS and TNS at SS after global route
     - -35.2 ps, -131.2 ps
     - -0.8 ps, -0.8 ps
   * - hold WNS at FF (SS) after global route
     - +9.4 ps (+27.6 ps)
     - +9.9 ps (+27.7 ps)
   * - clock buffers, dummy loads
     - 153, 56
     - 174, 65
   * - cells after global route
     - 26,763
     - 26,770

The worst clock-pin slew on the global-route estimate is 44.9 ps at SS and
28.8 ps at FF, and every sink lies within 47.3 ps of every other, so the port
registers stay inside sign-off's 56 ps window on these estimates. Before its
repair, the global route stage now reads -78.5 ps and a TNS of -13,433 ps at
SS (-69.1 ps and -1,914 ps before the change), which the repair closes to
-0.8 ps. We did not trace why.

Attempts that were dropped
--------------------------

* LVT gate cells alone, on the old tree: the gates matched a leaf buffer's
  delay, but their inputs stayed late on the crowded branches, and the skew
  at SS on the placement estimate only fell from 100.5 to 68.4 ps (free
  registers up to 229 ps).
* Each gate hung above the leaf buffer that had driven most of its registers,
  so that it stood in that buffer's place: the gates crowded their branches
  again (22 on one), and the skew at SS was 48.0 ps on the placement estimate
  and 62.8 ps on the global-route estimate. Setup after global route was
  +5.5 ps.
* On top of that, the branch buffers that drive gates as BUFx12f: 45.4 ps,
  too little to keep.

Routed result
-------------

Run slice-9 took the change through routing, route repair, fill and
extraction (slice stages of 3687251). On its extracted wires the own clock
target reads:

.. code-block:: text

   slice_core_clk_ss  skew 50.1 ps, insertion 166.8 to 216.9 ps over 3534 sinks (extracted)  PASS
   slice_core_clk_ff  skew 38.4 ps, insertion 96.2 to 134.6 ps over 3534 sinks (extracted)   PASS

against 67.6 ps and 31.4 ps for slice-8, so the pending row is removed. The
whole ``signoff run`` of slice-9 ends in SIGNOFF PASS (29 checks, setup
+8.7 ps at SS and hold +5.0 ps at FF), the scan flush passes on all four
chains, and all nine own targets are met. The latest registers
(``u_sweep.word``) still hang on branches that carry 10 to 20 gates. The top
does not use the gate cells, since its gates have trees of their own.

Run slice-10
------------

The slice was built again from its clock tree with the flow of bd0499b,
because the tree's trunk naming, the repair on the routed database and the
finish had changed since slice-9 (none of them is meant to change the
slice). The repair on the routed database took setup at SS from -23.4 ps to
+7.7 ps and hold at FF from +2.2 ps to +5.0 ps, and routed 8 nets again. The
whole ``signoff run`` (``-j 4 --record``, its console not kept)
ends in SIGNOFF PASS with 28 checks: setup +7.8 ps at SS, hold +5.0 ps at
FF. The scan flush passes, and the own targets meet 9 of 9: skew 50.4 ps at
SS (167.1 to 217.4 ps) and 38.6 ps at FF.
