Slice: clock tree, routing and first sign-off
==============================================

The slice was taken from its placed database through the clock tree, global
and detailed routing, fill, extraction and GDS with ``make views
LEVEL=sb_slice`` on 8 threads. Run slice-5 used the flow of the first full
pass, and run slice-6 the committed flow of e6a9773 on the RTL of b163b91
(the slice RTL is unchanged at the freeze, 197f431). Timing is at SS for setup
and FF for hold, with 5% derates and 10% on the register-file macro, whose
Liberty is typical only, so every path through a macro is an estimate.

Clock tree
----------

The stock tree builder put the 104 clock gates (80 token records, 16 rows,
and the read and write gates of the four macros) on a shallow tree of its own
and the 2,630 registers on a deeper one:

.. code-block:: text

   [INFO CTS-0011]  Clock net "core_clk" for macros has 104 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 2630 sinks.
    355.39 source latency u_intake.queue_src[9]_reg/CLK ^
   -113.28 target latency g_bank[2].u_bank.u_ram.u_read_gate.u_icg/CLK ^

A gate's enable was launched 240 ps after the gate's own clock, which lost
that much of the cycle (WNS -202 ps before repair). The gates are now taken off
the clock before the tree is built and hung on it afterwards. Hung on the
nearest leaf net, the gated registers came late and the ICGx1 that drives a
macro's 25 fF clock pin took 200 ps (macro clocks at 399 ps, WNS -74 ps).
Hung one level above the leaf, with ICGx3 for register gates and ICGx5 for
macro gates, the registers see the edge between 168 and 246 ps at SS and the
macros at 268 to 278 ps. An attempt to move each gate further up its branch
by its own delay made the spread worse (median 203 ps, 90th percentile 269 ps)
and was dropped.

Routing
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global route M2 / M3 use
     - detailed route markers by pass
     - route time
   * - slice-5
     - platform derate 0.25 on every layer
     - 45.0% / 43.6%
     - 12,142, 2,531, 2,350, 104, 0
     - 40.5 min
   * - slice-6
     - derates 0.50 on M2 and 0.40 on M3, port buffers
     - 51.3% / 51.6% of a smaller capacity, M2 demand down by a quarter
     - 9,925, 1,896, 1,526, 38, 2, 1, 0
     - 38.0 min

No global route overflowed. Most markers of the first passes were M2
end-of-line keep-outs at cell pins (1,164 of 2,531 after the second pass of
slice-5).

Sign-off on slice-5 (``--only`` the logic, layout, deck and timing checks)
passed every check but two:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 492 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: ret_valid[1], scan_in[0], scan_out[0]
   FAIL  slack        33 of 36 items passed, 495 s
           fail setup/func/SS: -0.012711 ns (at least 0), u_lane.insert_follow_token[3]_reg/QN to u_matrix.warp_ready[6]_reg/D
           fail hold/func/FF: -0.003017 ns (at least 0), u_intake.queue_warp[0]_reg/QN to g_bank[0].u_bank.u_ram.u_macro/raddr_in[3]

Two changes followed. Every port that switches now meets a buffer
(``buffer_ports``, 84 inputs and 35 outputs), and a repair stage on the routed
database reads the extracted parasitics, repairs setup and hold, and routes
again only the nets of the cells that changed. Extraction runs in a session of
its own, because the extractor drops the router's patches: repair and
re-route in the same session as the extraction left 673,910 markers.

.. list-table::
   :header-rows: 1

   * - slice-6 stage
     - setup WNS at SS (ps)
     - TNS (ps)
     - hold WNS at FF (ps)
     - hold buffers
   * - clock tree, after repair
     - +15.1
     - 0
     - +10.0
     - 353
   * - global route, before repair
     - -205.0
     - -2,879.8
     - -9.0
     -
   * - global route, after repair
     - +5.0
     - 0
     - +9.7
     - 75
   * - detailed route, extracted
     - -4.5
     - -4.5
     - -7.6
     -
   * - route repair (113 nets routed again, 0 markers)
     - see the sign-off run
     -
     -
     - 24

Sign-off and own checks on slice-6
----------------------------------

The whole ``signoff run`` of slice-6 (its console is not kept) passed 26
checks and failed one: ``electrical``, with 12 pins over the 320 ps slew
limit at SS (worst 337 ps, on nets of the clear engine). The route repair
stage of this run repaired timing but not slew, so ``repair_design`` on the
extracted database was added there (b83e7a2). Setup WNS is +7.0 ps at SS and hold WNS
+0.25 ps at FF, port skew 40.2 ps against the 55.5 ps window, clock slew
39.5 ps, static IR drop 0.43% (VDD) and 0.34% (VSS), power 26.1 mW of which
18.5 mW is the four macros' Liberty figure plus 2 mW each.

The scan flush shifted a random stream through the four chains of the final
netlist (882, 882, 882 and 880 flops, none inverting), matching the traced
chains. The own targets met utilization at the start (48.34%), SLVT share
(1.03%), the M6 reservation (350 of 1,050 tracks, no slice metal inside),
the IR share (0.43% of 1%) and the 50 ECO spares (farthest 5.90 um from its
anchor), and missed clock skew at SS (67.6 ps against 56 ps, 31.4 ps at FF).

The scan enable's input delay still counted from the clock's source in this
run, so some of the clock tree stage's 353 hold buffers serve scan enable
pins that sign-off holds constant. Later flows count it from the mean
arrival (620ec69).

Run slice-7
-----------

Run slice-7 took the slice again from its placement with the flow of b83e7a2:
the scan enable counted from the mean clock arrival in the tree's repair
(346 hold buffers there against 353), and ``repair_design`` in the route
repair stage. Routing took seven passes again (9,819 markers after the first,
then 1,672, 1,423 and down to 0), and the route repair routed 68 nets again.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - slice-6
     - slice-7
   * - setup WNS at SS
     - +7.0 ps
     - +7.3 ps
   * - hold WNS at FF
     - +0.25 ps
     - +5.0 ps
   * - pins over the slew limit
     - 12
     - 0
   * - cells placed
     - 25,269
     - 25,305
   * - port skew, clock latency
     - 40.2 ps, 178.6 ps
     - 41.8 ps, 182.1 ps
   * - static IR drop, power
     - 0.43%, 26.09 mW
     - 0.43%, 26.10 mW

Its whole ``signoff run`` passed every check but ``electrical``, which failed
only because the two pending rows of slice-6's slew miss had nothing left
under them. The rows were removed, and ``signoff run --only electrical``
then passed 13 of 13 items. No single whole run has ended in SIGNOFF PASS
yet. The own
targets on slice-7 are those of slice-6 but for the SLVT share (1.04%); the
clock skew at SS (67.6 ps against 56 ps) is still missed, and the scan flush
passed on its four chains.
