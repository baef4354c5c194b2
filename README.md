# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. The design is built in ASAP7
and closed at 900 MHz at the SS corner.

![routed top, run top-11](runs/gyrfalcon_sb_route.png)

The routed top (run top-11, flow of ae1e9b0), drawn in metal layers M3 to M7.
The eight slices stand in two rows with their ports facing the spine, the
steering registers, the return broadcast and the status registers lie in the
spine, and the scheduler wires cross the south row on M7.

## Targets and results

Figures are from the runs named. Timing is at SS (setup) and FF (hold) with
5% derates and 35 ps and 8 ps of uncertainty. Every figure that involves the
register-file macros, or the slice as the top sees it, is an estimate,
because the macros' Liberty view is typical only.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, slice | 900 MHz at SS | setup WNS +8.7 ps, hold WNS +5.0 ps, after extraction (sign-off `slack`) | slice-9, 3687251 |
| clock, top | 900 MHz at SS | setup WNS +26.1 ps, hold WNS +1.1 ps, after extraction (sign-off `slack`) | top-11, ae1e9b0 and 41762e9 |
| lookups per kcycle | at least 7,800 | base 8,000; ECO revision 5,409 | bench `test=workload`, 197f431 and `eco/` |
| returns per kcycle | at least 3,800 | base 3,951; ECO revision 2,691 | bench `test=workload`, 197f431 and `eco/` |
| return pins to `warp_ready` | at most 5 cycles | 4 | bench, every run |
| intake pins to `warp_ready` | at most 7 cycles | 6 | bench, every run |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,303 placed and routed | cell_count, slice-9 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (cell_count, top-4), 15,733 placed and routed (own SLVT count) | top-4, top-11 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.3% at the start of placement | slice-9, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die, 8.1 um channels | top-11, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | slice-9, own check |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | top-11, own check |
| SLVT share | at most 25% | slice 0.83% (211 of 25,303 cells), top 0.89% (140 of 15,733 cells) | slice-9, top-11, own check |
| static IR drop | 1% slice, 2% top, per rail | slice 0.87% VDD and 0.30% VSS, top 0.62% VDD and 0.89% VSS (sign-off `ir`, fed at the parent's strap crossings) | slice-9, top-11 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage`, 197f431 |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants`, 197f431 |
| scan chains | flushed at both levels | slice: 4 chains of 880 to 882 flops; top: 6 chains, 4 through the slices (7,040 to 7,056 flops) and one for each clock (3,146 and 53 flops), on the final netlists | own check, slice-9, top-11 |
| clock skew | at most 56 ps (own target) | slice 50.1 ps at SS and 38.4 ps at FF; top 59.5 ps at SS and 33.4 ps at FF; top against slice registers 103.7 ps at SS and 70.2 ps at FF | own check, slice-9, top-11 |
| flat timing | met across the hierarchy | met at SS and FF in both modes: setup +8.7 ps and hold +2.0 ps inside the top, and across the slice edge hold at least 16.8 ps | own check, top-11 |
| ECO cells | at most 150 added or moved per slice | 12 added and 1 removed, equivalence proved, scan flush passes | sign-off `frozen` and `equiv`, eco-slice-3 |
| sign-off | SIGNOFF PASS | slice: SIGNOFF PASS (29 checks); top: SIGNOFF OPEN (28 checks pass, `drc` open on the command's M4.W.3 row alone); ECO slice: SIGNOFF FAIL, 26 checks pass, setup, slew and gate simulation miss | slice-9, top-11, eco-slice-3 |

## Status

RTL is frozen at 197f431 (see `runs/rtl_freeze.rst`). The slice signs off
(run slice-9, SIGNOFF PASS), with its clock skew now within the own target.
The top was rebuilt from floorplan to GDS with its own clock trunk along the
spine and the repair on the routed database (run top-11). Its whole
`signoff run` ends in SIGNOFF OPEN: every check passes but `drc`, which is
open on one pending row that is a fault of the command. Nothing is signed
off as a whole, because the top is not.

Closed: the specification of both revisions, the Murphi models and the
reference model with the revision as a switch, the RTL of both levels with
`TOKENS` = 80 and the ECO as a patch in `eco/`, the self-checking testbench
with the ECO cases, 100% line and branch coverage and mutants at both
levels, the constraints of both modes, the flow from synthesis through clock
tree, routing, route repair, fill, extraction and GDS at both levels, the
ECO script on the routed slice with its equivalence proof and frozen count,
the hand-off views (`make handoff`), and the own checks (scan flush,
four-state, flat timing, floorplan, targets and the register files' M4), each
seen to fail on its bad input.

Open:

- Run top-11's first finish failed several sign-off checks because its 68
  clock trunk nets had their buffers' names, which SPEF, Yosys and Verilator
  readers confuse. The finish now renames such nets and the trunk names them
  apart; top-11's finish was run again on the same routed database, by hand
  with the make rule's commands, since the stage keys already named the new
  clock tree script (`runs/top_clock_tree.rst`). The next `make` builds the
  top again from the clock tree.
- The own clock targets still miss at the top: 59.5 ps of skew at SS, and
  103.7 ps at SS and 70.2 ps at FF against the slices' registers. The leaf
  balance is judged on the placement estimate, which does not track the
  routed clock.
- The top's `drc` check finds markers of rule M4.W.3 on the register files'
  supply pins inside the slices, because `signoff` draws the register file's
  LEF pins only at the level that places it (`runs/drc_m4w3.rst`). The row is
  pending as a fault of the command, and the own target `macro_m4` stands
  in, so the top can end no better than SIGNOFF OPEN.
- The ECO revision misses the workload goals (5,409 and 2,691 per kcycle
  against 7,800 and 3,800): with clears first at the write ports, a clear
  holds the allocation write in 12 to 18% of slice cycles, and no design of
  the hold and ready terms recovered it (`runs/eco_rtl.rst`). This is the
  figure that the review of texture-burst traffic awaits.
- The ECO slice (`runs/eco_slice.rst`) misses setup by 297 ps on the path
  that the ECO adds (a clear's bank request through the stage hold into row
  insertion), slew on four pins, and its gate-level simulation of the ECO
  cases from random initial values. The ECO top has not been built or
  signed off, and `make signoff` does not build the ECO revision yet.
- Icarus 13 cannot compile 12 lines of the RTL (a variable index on the outer
  dimension of a packed array followed by a select), so the four-state check
  simulates, in Icarus, the RTL as Yosys elaborates it (`read_slang` and
  `proc`, no optimization).
- Mutants that no input at the pins can reach survive: the allocation hold
  that the base keeps for the ECO, and a follows record whose warp empties
  first; one at the top needs 2^32 counted events.
- The top reads the slice through an abstract without M6 obstructions and
  lays them over each slice itself (see `doc/plan.rst`). A parent that places
  the top reads the top's own abstract, which `make views` writes with the
  tool's obstructions; it has not been tried in a parent.
- The slice's stage keys in a build folder from before ae1e9b0 are stale: the
  repair on the routed database now locks unchanged cells and lifts the
  clock nets' rules while it routes, so the next `make` routes slice-9's
  repair again.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/sim/` holds the macro's simulation model |
| `tb/` | the top-level self-checking testbench, and the benches of the scan flush and four-state checks |
| `model/` | Murphi models of the token protocol and the slice pipeline, and the Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | the OpenROAD and Yosys flow, settings by level and stage |
| `scripts/` | own checks that `signoff` does not make |
| `signoff/` | sign-off configurations and the locked limits |
| `doc/` | the plan, the interface specification, integration notes, budgets, models and the review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs Yosys (with `read_slang`),
OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` for the models.

## Commands

The test command is `make ci`, which `.ci/run` calls. It took 14 min 51 s on
15 cores from a clean checkout of 41762e9 with an empty HOME, beside a
sign-off run of the top.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its placement views, early sign-off at both levels, and the floorplan check with its failing case |
| `make final LEVEL=sb_slice` | the slice from synthesis through clock tree, routing, route repair, fill, extraction and GDS |
| `make views LEVEL=sb_slice` | the slice's abstract and timing views (SS, FF, TT) for the top, from the final database |
| `make final LEVEL=gyrfalcon_sb` | the top, with the slice's views |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each, and the own checks below (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner and the routed database of each level and revision in `build/handoff/`, from the built products (`REVISIONS=base` or `eco`) |
| `make scan-flush LEVEL=...` | shifts a pattern through every chain of the final netlist and compares it with the traced chains |
| `make four-state` | a short Icarus simulation in which no control output may be unknown after reset |
| `make flat-timing` | the whole hierarchy timed flat in OpenSTA, every slice copy, SS and FF, both modes |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split and ECO spares |
| `make check LEVEL=...` | the floorplan and scan targets of the placed level |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest` | each own check on its bad input, where it must fail |
| `make eco-rtl` | the ECO revision's RTL and bench: `eco/rtl.patch` and `eco/tb.patch` applied to copies in `build/eco/` |
| `make eco-synth eco-slice` | the ECO revision synthesized, and the ECO script (`flow/eco.py`) run on the routed base slice, then routed, filled, extracted, streamed and its views written, in `build/eco/sb_slice/` |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff` | the ECO slice's scan flush and its sign-off (`signoff/sb_slice.eco.toml`), each in its own folder |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
