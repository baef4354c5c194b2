Top clock tree: a trunk along the spine
=======================================

Run top-9 closed with its top registers 64.0 ps apart at SS on the routed
wires, setup short by 9.8 ps and hold by 17.6 ps on the allocation inputs,
and a clock slew of 64.5 ps at TT on ten return registers. Trials top-10a to
top-10e built the top's tree again from top-9's placement, in a build folder
of their own, through the clock tree, its repair and global routing.

Cause
-----

The tree builder saw 980 register sinks and made 50 clusters of them. Its
log for the register tree of run top-9:

.. code-block:: text

   [INFO CTS-0019]  Total number of sinks after clustering: 50.
   [INFO CTS-0025]     Width:  363.3020.
   [INFO CTS-0026]     Height: 31.3208.
    Level 1
       Direction: Horizontal
       Sinks per sub-region: 25
    Level 2
       Direction: Vertical
       Sinks per sub-region: 13
   [INFO CTS-0032]  Stop criterion found. Max number of sinks is 15.

The H-tree cuts its region alternately across and along, and stops once a
branch holds 15 clusters or fewer. The steering strips make a region twelve
times as wide as it is high, so the tree stopped after one useful cut, and
each of its four branch points drove 13 leaf buffers spread over 180 um. The
repair of the clock nets then put buffers on the longest leaf nets. On the
routed database of top-9:

.. code-block:: text

   max_length2226 at (350.9, 99.5) driven by clkbuf_leaf_27_core_clk_regs
   wire2225 at (429.4, 106.5) driving gen_slice[3].u_steer.issue_open[*]_reg at x = 500 to 515
   max_length2224 at (452.7, 77.4) driven by clkbuf_leaf_28_core_clk_regs
   wire2223 at (363.2, 84.9) driving slice_ret_valid_q[31]_reg, ret_token_q[9]_reg at x = 281

A leaf 150 um from its registers clocked the allocation input's registers of
slice 3 about 20 to 60 ps after the other leaves at SS on the extracted wires, and the
return registers' leaf ran 170 um, which gave the clock slew miss. The
placement estimate on which the leaf balance was judged (the M5 wire model)
put the same leaves 63 to 94 ps later than the extracted wires and ordered
them differently, so balancing on it could not remove the spread.

Fix
---

``flow/cts.tcl`` builds the top's trunk itself (``SPINE TRUNK``): from the
clock pin up the centre channel to the spine's centre, then to each half,
each column and each strip, with a BUFx12 every 35 um, so that every strip
sees the same stages and lengths of wire. The slices hang on their column's
node. Each half strip gets tap buffers of at most 32 registers, and the
tree builder grows only the trees below the taps (``-clk_nets``). The AHB
side's counter gates get a tap of their own on their half's node, ahead of
the others, to make up for the gate and the tree below it. A tap balance
then delays early taps and gates at their input, against the latest tap's
mean before the first pass, and the leaf balance takes what is left.

Trials
------

All figures are the flow's own, at SS for setup and FF for hold; "leaves"
is the spread of the leaf groups' mean arrivals after the tree builder, on
the placement estimate.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - leaves before balance (ps)
     - balance buffers
     - after the tree's repair: setup WNS, hold buffers
   * - top-9
     - tree builder alone
     - about 80
     - leaf balance only
     - +5.4 ps, 28
   * - top-10a
     - trunk, counter gates on the taps
     - 455 to 696
     - 1,651
     - not run
   * - top-10b
     - counter gates on the column node
     - 455 to 616
     - 1,157
     - not run
   * - top-10c
     - tap balance against the latest tap of each pass
     - 870 to 933 after the taps
     - 188 + 863, insertion 940 ps
     - -44.2 ps, 547
   * - top-10d
     - taps split to 60 registers
     - taps 458 to 521
     - 449 + 814
     - not run
   * - top-10e
     - taps of 32, gates tap on the half node, gates balanced as taps, fixed target
     - taps 458 to 521, leaves 558 to 588
     - 207 + 267, insertion 592 ps
     - +40.9 ps, 5

Trial top-10c shows why the insertion must stay short. A tap buffer's delay
buffer cost more than its own 25 ps, so each pass overshot the latest tap,
the next pass chased it, and the registers ended at 940 ps. An input is timed
from the mean arrival without any common path credit, so its hold and setup
lose the 5% derate on the whole clock path of its register: with 940 ps of
insertion the repair after the tree needed 547 hold buffers and still left
setup 44 ps short. Trial top-10e measures against a fixed target and keeps
the insertion at 592 ps on the placement estimate, about that of top-9.

At global routing, trial top-10e repaired setup to +10.2 ps at SS, against
-1.0 ps for top-9.

Run top-11
----------

Run top-11 built the top again from floorplan to GDS with the trunk, on the
views of slice-9 (whose own tree changed too), and went through the repair on
the routed database (flow of ae1e9b0). At the tree, the flow reported:

.. code-block:: text

   spine trunk: 4 columns, 16 taps, 80 nets for the tree builder
   tap balance: 204 buffers in 3 passes, 79 taps spread 107.7 ps, now 25.2 ps
   leaf balance: 312 buffers in 2 passes, 368 groups from 560.2 to 588.7 ps, now 581.2 to 607.8 ps

Setup after the tree's repair was +28.6 ps at SS, and the repair at global
route left +13.0 ps before and -1.0 ps after hold repair (235 hold buffers,
hold +8.4 ps at FF, no endpoint left short, against 153 left short in
top-9). The repair on the routed database found no setup miss, fixed 34 hold
endpoints with 19 buffers, and routed 170 nets again to zero markers.

The trunk's nets carried their buffers' names. In the first finish (flow of
ae1e9b0) a SPEF reader took each buffer's input pin for a node of the net of
that name, so sign-off's ``parasitics`` check failed on the 68 trunk nets,
and Yosys and Verilator refused the netlist (``Cannot add cell
`\clktap_c0_gates' because a signal with the same name was already
created``), which stopped ``structure``, ``crossings``, ``equiv``, ``rtl``,
``gatesim``, ``power`` and ``ir`` and the scan flush. The flow now names
each trunk net apart from its buffer (29768fb), and the finish renames any
net that carries an instance's name (41762e9). The finish of top-11 was run
again with the finish of 41762e9 on the same routed and repaired database,
by hand with the commands of the make rule, because the stage keys then
named the new clock tree script and make would have built the top again from
the tree. It renamed the 68 nets.

The whole ``signoff run`` of top-11 on that finish (``-j 12 --record``, its
console not kept) ends in SIGNOFF OPEN: 28 checks pass, and
``drc`` is open on the command's M4.W.3 row alone. The scan flush passes on
all six chains, flat timing passes at SS and FF in both modes, and the own
targets meet 8 of 11.

.. list-table::
   :header-rows: 1

   * - figure
     - top-9
     - top-11
   * - setup WNS at SS (sign-off)
     - -9.8 ps
     - +26.1 ps
   * - hold WNS at FF (sign-off)
     - -17.6 ps
     - +1.1 ps
   * - slew and clock slew (sign-off)
     - 0.390 ns on one net, 64.5 ps on 10 clock pins
     - met
   * - verdict
     - SIGNOFF FAIL, 25 checks pass
     - SIGNOFF OPEN, 28 checks pass
   * - skew of the top's registers, SS / FF (own, extracted)
     - 64.0 / 39.5 ps
     - 59.5 / 33.4 ps
   * - top against slice registers, SS / FF (own)
     - 110.7 / 86.7 ps
     - 103.7 / 70.2 ps
   * - top insertion at SS (own)
     - 547.1 to 611.1 ps
     - 485.2 to 544.8 ps
   * - flat timing inside the top, SS setup / FF hold
     - -1.7 / -17.6 ps
     - +8.7 / +2.0 ps

The top-9 figures of the own clock target at SS are those of its SPEF, read
again with the corrected target script; its FF figures are the old script's. The leaves lay within 27 ps on the
placement estimate and 59.5 ps on the extracted wires, so the estimate still
does not track the routed clock, and the skew target is still missed at SS.
The balance against the slices is bound by the slices' own spread. The next
step is to judge and balance the leaves on the extracted wires in the repair
on the routed database.

Balance on the extracted wires
------------------------------

The leaves and the slices' delay chains were balanced at the tree on the
placement estimate. Read on top-11's final SPEF at SS, the spread has two
causes:

- The slice pins lie 39 ps apart (344.6 to 383.8 ps). The block balance gave
  slices 0, 1 and 4 one delay buffer, 2 and 3 two, and 5, 6 and 7 two or
  three (BUFx4 RVT), and the chains' last wires to the pins differ.
- The top's leaves lie in two groups: the strips of columns 2 and 3 from
  485 ps, and the stall counters behind their clock gates up to 545 ps. Within
  one leaf the registers lie within 1 ps.

A cell swapped for its twin of another threshold keeps its footprint, pins
and wires, so it needs no new route and the extracted parasitics still hold.
On a BUFx12 leaf, LVT to RVT adds about 7 ps and LVT to SLVT takes 3.5 ps;
on a BUFx4 delay buffer driving a slice pin, RVT to SLVT takes 11 to 15 ps.
``flow/clock_balance.tcl`` now runs before the repair on the routed top, in a
session with SS alone, on the router's extraction:

1. Each slice pin later than the earliest is brought down, one threshold
   step a delay buffer, until it lies within 3 ps of the earliest, never
   below it.
2. The top's registers are aimed at the window that keeps them within 56 ps
   of every slice register (the slices' clock tree paths from their slow
   view) and of each other, with 3 ps kept inside the late bound and 6 ps
   inside the early one. Subtrees move first, nearest the root: a cell is
   swapped only if none of its registers leaves the window and their
   clock-pin slew stays under 50 ps at SS. Cells that also clock a slice
   stay.

The repair stage applies the swaps before its own repairs, so hold and
setup are repaired with the balanced clock. Applied to top-11's final
database and read with its final SPEF by the own clock targets (trial, no
new route):

.. list-table::
   :header-rows: 1

   * - figure
     - top-11
     - top-11 with the swaps
   * - slice pins at SS
     - 344.6 to 383.8 ps
     - 344.5 to 357.9 ps
   * - top registers at SS / FF
     - 485.2 to 544.8 / 288.0 to 321.4 ps
     - 513.6 to 539.3 / 294.9 to 318.2 ps
   * - skew of the top's registers, SS / FF
     - 59.5 / 33.4 ps
     - 25.7 / 23.4 ps
   * - top against slice registers, SS / FF
     - 103.7 / 70.2 ps
     - 52.4 / 55.1 ps

64 cells were swapped: 9 delay buffers of slices 0, 4, 5, 6 and 7, and 55
cells of the register tree, trunk repeaters of the columns' strips among
them. Slice 5's pin cannot come lower than 357.9 ps, since both its delay
buffers are then SLVT, and the FF pair of 55.1 ps is close to the limit,
because the session judges SS alone.

Run top-12
----------

Run top-12 built the top again from floorplan to GDS (flow of bd0499b) on
slice-10's views, with the balance on the extracted wires before the repair.
The balance reported:

.. code-block:: text

   before: registers 479.5 to 540.9 ps, block pins 340.5 to 376.4 ps, block registers 483.2 to 581.9 ps
   top registers aimed at 506.5 to 535.7 ps
   after: registers 506.5 to 535.5 ps, block pins 340.4 to 350.4 ps, block registers 483.0 to 555.9 ps
   50 clock cells swapped

The repair on the routed database routed 32 nets again (104, 1, then 0
markers). On the final database the own targets meet 11 of 11: skew 29.1 ps
at SS (506.5 to 535.6 ps) and 25.1 ps at FF, and 52.5 ps at SS and 55.1 ps
at FF against the slices' registers.

Sign-off's ``slack`` failed on hold at every corner in both modes, on 8 to 9
inputs into slice 3's steering registers (``alloc_warp[9]`` to
``gen_slice[3].u_steer.slice_alloc_warp[0]_reg/D``, -6.4 ps at SS, -2.8 ps
at FF), while the repair's own report read hold +5.7 ps at SS and +6.0 ps at
FF. The input budgets count from the mean clock arrival, which the SDC finds
when it is read. The repair read the SDC first and swapped the clock cells
after, so its reference lay where the stall counters had been, about 10 ps
later than once they were sped up, and the registers of column 3 that the
balance had slowed looked safe. The repair now starts from a copy of the
routed database that the balance session writes with the swaps in place,
and reads the SDC after loading it (689e998). The whole run was stopped
after 24 checks had passed and ``slack`` had failed, since the top was to
be rebuilt from the repair.

Runs top-13 and top-14
----------------------

Run top-13 took top-12 again from the repair, now starting from the balanced
copy. ``signoff run --only slack,clocks,electrical`` still found input hold
misses of 3.0 ps at SS and 2.3 ps at FF (``intake_long[3]`` and
``ret_token[12]``), while the repair had read +5.8 ps and +5.1 ps. The SDC
takes, when it is read, the register nearest the mean arrival as each
budget's reference pin (``at_mean_arrival``). The repair read it before the
router's extraction, so it chose that register on ideal wires, and the
register that it chose lay up to 10 ps from the mean that sign-off finds on
the extracted wires. Run top-14 took top-12 again from the repair with the
SDC read after the extraction (99ae4fe). The slice keeps the order with which
slice-10 was signed off.

.. code-block:: text

   before repair
   SS setup WNS 38.6 TNS 0.0 hold WNS -15.7 ps
   FF setup WNS 268.1 TNS 0.0 hold WNS -7.8 ps
   after repair, before the changed nets are routed again
   SS setup WNS 38.6 TNS 0.0 hold WNS 8.9 ps
   FF setup WNS 268.1 TNS 0.0 hold WNS 5.1 ps
   84 nets routed again, timing with their new wires is read from the final extraction

The repair now sees the input hold misses that sign-off sees, and fixed 42
endpoints with 39 buffers. The router left 0 markers.

The recorded whole run of top-14 (``signoff run -j 5 --record``, its
console not kept) passed ``slack`` at every corner in both
modes (setup +38.4 ps at SS, hold +5.0 ps at FF), and ``clocks``,
``electrical`` and 24 other checks. ``drc`` stays open on its tool row, and
``levels`` failed because the slice's own run was still going when this run
started. The scan flush passes on six chains, flat timing passes at SS and FF
in both modes (setup +7.8 ps, hold +5.0 ps inside the top, hold at least
30.2 ps across the slice edge), and the own targets meet 11 of 11.

.. list-table::
   :header-rows: 1

   * - figure
     - top-11
     - top-14
   * - setup WNS at SS (sign-off)
     - +26.1 ps
     - +38.4 ps
   * - hold WNS at FF (sign-off)
     - +1.1 ps
     - +5.0 ps
   * - skew of the top's registers, SS / FF (own, extracted)
     - 59.5 / 33.4 ps
     - 29.1 / 25.1 ps
   * - top against slice registers, SS / FF (own)
     - 103.7 / 70.2 ps
     - 52.6 / 55.1 ps
   * - slice pins at SS
     - 344.6 to 383.8 ps
     - 340.4 to 350.4 ps
   * - own targets met
     - 8 of 11
     - 11 of 11

The release run of top-14 (``signoff run -j 8 --release``), started once the
slices' runs had ended, passed 28 checks, ``levels`` among them:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 2309 s
           fail rule/M4.W.3: 2650 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
   FAIL  record       17 of 18 items passed, 0 s
           fail power_mw: 216.09, recorded as 5.7292 (within 0.115)
   SIGNOFF FAIL gyrfalcon_sb (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults

``--release`` fails the open ``drc`` row. The recorded power left out the
eight slices, because ``levels`` had failed in the recorded run, so
``record`` fails until the top is recorded again after its slices.

Delay in front of taps out of steps (release 1.2)
-------------------------------------------------

Release 1.2's first build (top-22) missed the own clock balance at FF:
56.4 ps between ``slice_ret_valid_q[25]_reg`` (295.9 ps) and the latest
slice register (352.3 ps), against 55.55 ps. Its balance report showed why:
the 19 registers of ``clktap_c2_south_west_0`` read 490.7 ps at SS before
the balance, and with all four cells above them at RVT they stood at 511.1
to 512.1 ps, under the aim of 520.1 to 535.3 ps. A threshold step adds
about 7 ps to a clock buffer at most, so that tap had run out of steps.

``flow/clock_balance.tcl`` now puts the tree's delay buffer (BUFx4, RVT) at
the input of a tap whose registers stay under the aim once the threshold
passes are done, and runs the passes again with the buffer among the cells
they may step. The buffer is legalized beside the tap among locked cells,
and an incremental global route in the same session gives the changed nets
their guides. For the rest of the session, and for route repair, the
router's extraction is edited so that the buffer takes the tap's input node
on the trunk net (``flow/spef_move_pin.py``; ``make spef-selftest`` shows it
moving a node and failing on an instance that the extraction does not
name). On a slice's routed database the edit gave the buffer's input
96.7 ps against the tap's 97.3 ps before the insertion, where the netlist
change alone, without it, had read 92.2 ps. Route repair then routes every
net that has no wires.

Trial top-23 took top-22's route (the same stage rebuilt in a fresh clone
of a8ca9ce, whose balance report repeats top-22's) through the new balance,
route repair and the final stage, in the project's own build folder:

- The balance put buffers in front of ``clktap_c2_north_west_0``,
  ``clktap_c2_north_west_1`` and ``clktap_c2_south_west_0`` (registers from
  511.0 ps), swapped 132 cells, and left the top's registers at 518.4 to
  535.0 ps.
- The first route repair ended with "some nets are not routed": the global
  router, told of the new nets after it had started, gave them no guides.
  The balance's own incremental global route now gives them guides (84 nets
  routed again in the second repair).
- On the final database the own targets read the balance at SS 44.1 ps and
  at FF 56.2 ps: the earliest top register at FF was now
  ``gen_slice[7].u_steer.issue_open[12]_reg`` (296.1 ps), whose tap stood at
  520.2 ps at SS, on the aim's early bound.

The early side therefore keeps 18 ps instead of 15 (about 1.7 ps more at
FF, at the top tree's FF to SS ratio of 0.57), and a clock gate counts as
the tap of the registers behind it, since the stall counters behind
``u_counters.gen_held[0]`` stood at 518.4 ps with every cell at RVT. On
the same route the balance then put eight buffers in front of taps (seven
trunk taps and that gate), swapped 198 cells and left the top's registers
at 523.1 to 535.2 ps, within the aim of 523.1 to 535.3 ps.

Run top-24, release 1.2's second build (``runs/eco_slice.rst``, The second
release build), took that balance on the same route: 8 delay buffers, 198
cells swapped. On its final database the own targets read the balance at
43.8 ps at SS and 54.6 ps at FF (earliest top register at FF
``gen_slice[3].u_steer.issue_open[9]_reg``, 297.7 ps), the top's skew
17.0 ps at SS and 29.4 ps at FF; eco-top-6 reads 44.2 and 54.7 ps. Sign-off
reads setup +36.6 ps at SS and hold +3.1 ps at FF (top-22: +12.8 and
+6.2 ps), and the recorded and release runs of both tops ended in SIGNOFF
PASS.

SS and FF together
------------------

At the 1 GHz grade the own clock targets allow 50 ps between any top register
and any slice register, at every corner. The ECO revision may move the
slices' latest register 0.9 ps later at FF, so the base top must close at
49.1 ps there. Read with the grade's constraints, top-24's final database
passes at SS and misses at FF:

.. code-block:: text

   top_core_clk_balance_ss  worst pair 43.8 ps, top registers 524.8 to 541.8 ps, slice registers 498.0 to 566.5 ps  at most 50 ps  PASS
   top_core_clk_balance_ff  worst pair 54.6 ps, top registers 297.7 to 327.1 ps, slice registers 297.4 to 352.3 ps  at most 50 ps  FAIL

At FF the pair is ``gen_slice[3].u_steer.issue_open[9]_reg`` (297.7 ps)
against the latest register of slice 4 (pin 225.4 ps and 127.0 ps of the
slice's tree). At SS it is ``u_counters.gen_held[0].count_held_q[4]_reg``
(541.8 ps) against the earliest register of slice 3 (pin 360.0 ps and
138.0 ps).

Cause
~~~~~

The slices' latest register keeps 0.62 of its SS arrival at FF (352.3
against 566.5 ps), and the top's registers in top-24 kept 0.565 to 0.607.
The balance judged SS alone and slowed the early taps with threshold steps,
which move FF much less than SS. We read what one change does to the
registers below a tap in a session of its own on top-24's route:

.. list-table::
   :header-rows: 1

   * - change
     - at SS (ps)
     - at FF (ps)
     - FF / SS
   * - BUFx12 tap, LVT to RVT
     - +6.6
     - +1.9
     - 0.29
   * - BUFx12 tap, LVT to SLVT
     - -2.9
     - -0.5
     - 0.19
   * - BUFx4 tap delay, RVT to LVT
     - -7.7
     - -2.3
     - 0.31
   * - BUFx4 RVT in front of the tap
     - +31.3
     - +16.1
     - 0.52
   * - BUFx4 LVT in front of the tap
     - +23.6
     - +13.8
     - 0.58
   * - BUFx4 SLVT in front of the tap
     - +19.7
     - +12.8
     - 0.65
   * - BUFx2 SLVT in front of the tap
     - +14.5
     - +8.9
     - 0.62

A step changes only what the thresholds differ by, and that difference
shrinks at FF. A whole added stage keeps more of its delay, most of all an
SLVT one. We added no wire. The buffer's output net gets its wire only in
route repair, so the balance could not judge a detour, and the router is not
bound to lay one.

Fix
~~~

``flow/clock_balance.tcl`` now loads SS and FF in one session, with the
router's extraction at both corners:

- Each sink's mean arrival is read for each corner from its paths, since the
  pin's arrival property mixes the two corners.
- The window for the top's registers comes from the slices' views at each
  corner, 47 ps from the slices' registers at SS (the 3 ps margin kept inside
  the limit) and 49.1 ps at FF.
- A threshold step is tried toward the side that binds a subtree's registers
  and stays if it widens their least slack to the window, over both corners,
  by 0.1 ps or more.
- A tap or clock gate whose registers lie before the window at either corner,
  or within 5 ps of its early bound, gets an SLVT BUFx4 at its input, and the
  passes run again. The same check runs again after those passes, up to three
  rounds, because a step that pulls a buffered tap back at SS may take a cell
  that its neighbours share.
- The threshold steps of the slice pins, the guides from the incremental
  global route and the extraction edit are unchanged.

The 5 ps cover what route repair moves one half of the spine against the
other. On top-24's route the west half's registers and slice pins came 5.4
to 6.7 ps later at SS after the repair, and the east half's 1.4 to 2.8 ps,
with the same routes on the trunk and more capacitance on its west nets
(``clktrunk_h0_2_output`` 3.58 fF before, 4.50 fF after). The same pattern
came back in trial top-25.

Trial top-25
~~~~~~~~~~~~

Trial top-25 took top-24's route (its routed database and the router's
extraction) through the new balance and route repair, with the 1 GHz
constraints and 4 threads, in a build folder of its own. The balance ran for
3.4 minutes and reported:

.. code-block:: text

   top registers aimed at 513.6 to 541.8 ps at SS
   top registers aimed at 299.7 to 345.0 ps at FF
   after at SS: registers 523.3 to 535.5 ps, block pins 356.8 to 363.2 ps, block registers 494.8 to 560.7 ps, worst pair 40.7 ps
   after at FF: registers 304.9 to 315.1 ps, block pins 211.9 to 221.8 ps, block registers 295.9 to 348.8 ps, worst pair 43.9 ps
   least slack to the window 5.2 ps, at FF on the early side
   415 clock cells swapped, 52 delay buffers put in front of taps

31 buffers went in in the first round, 20 in the second and one in the
third, in front of taps of columns 1 to 3 and of clock gates. The passes left
35 of them at SLVT, 14 at LVT and 3 at RVT. The own targets read the same
figures on the balanced database with the edited extraction. Route repair
then routed 337 nets again, 104 of them the buffers' nets without wires,
and ended with no routing violations after 35 minutes. The own targets on
the repaired database, with a fresh extraction:

.. list-table::
   :header-rows: 1

   * - figure
     - top-24, final
     - top-25, balanced
     - top-25, after route repair
   * - balance at SS
     - 43.8 ps
     - 40.7 ps
     - 42.7 ps
   * - pair at SS
     - ``u_counters.gen_held[0].count_held_q[4]_reg`` 541.8 ps, slice 3 498.0 ps
     - ``gen_slice[7].u_steer.issue_open[2]_reg`` 535.5 ps, slice 0 494.8 ps
     - ``u_counters.gen_slice[5].gen_count[2].value_q[27]_reg`` 540.8 ps, slice 3 498.1 ps
   * - balance at FF
     - 54.6 ps
     - 43.9 ps
     - 45.3 ps
   * - pair at FF
     - ``gen_slice[3].u_steer.issue_open[9]_reg`` 297.7 ps, slice 4 352.3 ps
     - ``u_counters.gen_slice[6].gen_count[3].full_q_reg`` 304.9 ps, slice 4 348.8 ps
     - ``gen_slice[7].u_steer.issue_open[12]_reg`` 307.0 ps, slice 4 352.3 ps
   * - skew of the top's registers, SS / FF
     - 17.0 / 29.4 ps
     - 12.2 / 10.2 ps
     - 15.7 / 12.0 ps
   * - clock cells swapped
     - 198
     - 415
     - 415
   * - delay buffers
     - 8, BUFx4 RVT
     - 52, BUFx4 SLVT
     - 52

The slice registers are the pins' mean arrival with the slices' clock tree
paths (SS 138.0 to 197.5 ps, FF 84.0 to 127.0 ps). Both corners meet the aim
of 49.1 ps at FF and about 47 ps at SS. The latest slice register at FF is
still slice 4's, whose pin sits behind two SLVT delay buffers and keeps 0.61
of its SS arrival.

Timing
~~~~~~

Top-24 was built and repaired at 900 MHz, and its return inputs miss setup
at 1 GHz. To tell the balance from the grade, we also ran route repair on
top-24's own balanced copy with the 1 GHz constraints (the control). All
figures are from a session on the repaired database with a fresh extraction:

.. list-table::
   :header-rows: 1

   * - run
     - SS setup WNS (TNS)
     - SS hold WNS
     - FF hold WNS
   * - top-24, repaired at 900 MHz, 1 GHz constraints
     - -76.7 ps (-1124.0 ps)
     - +9.7 ps
     - +5.2 ps
   * - control, top-24's balance, repaired at 1 GHz
     - -127.3 ps (-1176.7 ps)
     - -2.0 ps
     - -3.0 ps
   * - top-25, repaired at 1 GHz
     - -113.2 ps (-792.0 ps)
     - +1.3 ps
     - -2.1 ps

The worst paths in both 1 GHz repairs come from the return inputs, which
carry a 600 ps input budget and hold buffers (an HB4xp67 of 183 ps at SS
between ``ret_slice[11]`` and ``slice_ret_valid_q[31]_reg``, -113.2 ps in
top-25). The hold misses are on ``ret_token_q[26]_reg`` in top-25 and
``ret_token_q[11]_reg`` in the control. Top-25 is better than the control at
every figure, so the misses come from the grade and not from the new
balance, but the top does not meet setup and hold at 1 GHz on top-24's
route. With the 900 MHz constraints top-25 reads -2.2 ps setup and -2.1 ps
hold, the control -16.3 and -3.0 ps. The own targets read the control's
balance at 43.9 ps at SS and 54.6 ps at FF, as top-24's. The top's SLVT
share is 1.30% in top-25 (0.99% in top-24), and the clock pins' slew stays
at most 33.3 ps.

Not checked
~~~~~~~~~~~

- The final stage (fill, the final extraction, GDS), the views and sign-off
  were not run on top-25. Its figures are route repair's, with the extraction
  of the repaired database.
- The ECO revision was not built on top-25, so the 0.9 ps at FF is the
  revision's allowance, not a measurement.
- The return inputs' setup and hold at 1 GHz, which this trial does not fix.
- Why route repair adds capacitance to the west half's trunk nets, which the
  balance only covers by its 5 ps.
- TT was not read. The balance judges SS and FF alone.
