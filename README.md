# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. The design is built in ASAP7
and closed at 900 MHz at the SS corner. It comes in two revisions: the base,
and an ECO revision in which queued clears win the table's write ports
(`doc/interface.rst`).

![routed top, run top-14](runs/gyrfalcon_sb_route.png)

The routed top (run top-14, flow of 99ae4fe on slice-10), drawn in metal
layers M3 to M7. The eight slices stand in two rows with their ports facing
the spine, the steering registers, the return broadcast and the status
registers lie in the spine, and the scheduler wires cross the south row on
M7.

## Release 1.0

Release 1.0 is tag `v1.0`. Its products were built by `make` with the RTL,
constraints and flow of commit a4d523c, which the later commits up to the tag
leave unchanged (they add records, pending rows, documents and the order of
the runs in `make signoff`), in a build folder whose stages are keyed by
content: slice-10, top-14, eco-slice-6 and eco-top-1. Each level of each
revision was signed off twice with the `signoff` command, first with
`--record` (the figures in `runs/signoff.csv`), then with `--release`, since
the command refuses both in one run. Only SIGNOFF PASS is signed off.

| configuration | recorded run | release run |
|---|---|---|
| `sb_slice` (base slice) | SIGNOFF PASS, 28 checks (slice-10) | SIGNOFF PASS, 29 checks |
| `sb_slice-eco` (ECO slice) | SIGNOFF PASS, 29 checks (eco-slice-6) | SIGNOFF PASS, 30 checks |
| `gyrfalcon_sb` (base top) | SIGNOFF FAIL: 27 checks pass, `drc` open on its tool row, and `levels` failed because the slice's run was still going when this one started | SIGNOFF FAIL: 28 checks pass, `levels` among them; `drc` fails on its open tool row, and `record` on `power_mw` (216.09 mW against the 5.73 mW recorded, which left out the slices because `levels` had failed in the recorded run) |
| `gyrfalcon_sb-eco` (ECO top) | SIGNOFF FAIL: 27 checks pass, `goals` open on the workload rows, `drc` failed on the same 2,650 M4.W.3 markers because its pending row was added after the run began, and `levels` failed because the ECO slice's run was still going (eco-top-1) | SIGNOFF FAIL: 28 checks pass, `levels` among them; `drc` and `goals` fail on their open rows, and `record` on `power_mw` (190.07 mW against the 5.86 mW recorded, for the base top's reason) |

The slices are signed off in both revisions. The tops are not: their `drc`
stays open on rule M4.W.3, a fault of the command that the own check
`macro_m4` stands in for, and the ECO top also misses the workload goals.
`--release` fails every open item. The release was not one `make signoff`
from a clean checkout: the four pairs of runs were started by hand on the
built products, for time, and the tops' recorded runs started before the
slices' runs had ended. `make signoff SIGNOFF_FLAGS=--record`, then `make
signoff SIGNOFF_FLAGS=--release`, runs the slices' runs side by side and then
the tops'.

## Targets and results

Figures are from the runs named, on the products of release 1.0 (flow of
a4d523c) unless a row names an older run or commit. Timing is at SS (setup) and FF (hold)
with 5% derates and 35 ps and 8 ps of uncertainty. Every figure that
involves the register-file macros, or the slice as the top sees it, is an
estimate, because the macros' Liberty view is typical only. The ECO
revision's slice is the ECO script's edit of the routed base slice, and its
top is the base top's layout around it.

| target | specification | base revision | ECO revision | run, commit |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS (29 checks), release run too | SIGNOFF PASS (29 checks), release run SIGNOFF PASS (30 checks) | slice-10, eco-slice-6 |
| sign-off, top | SIGNOFF PASS | not signed off: `drc` open on the command's M4.W.3 row (release table) | not signed off: `drc` as the base, and the workload goals missed | top-14, eco-top-1 |
| clock, slice | 900 MHz at SS | setup WNS +7.8 ps, hold WNS +5.0 ps (sign-off `slack`) | setup WNS +5.2 ps, hold WNS +5.0 ps | slice-10, eco-slice-6 |
| clock, top | 900 MHz at SS | setup WNS +38.4 ps, hold WNS +5.0 ps, after extraction (sign-off `slack`) | setup WNS +38.4 ps, hold WNS +5.0 ps, with the ECO slice's views | top-14, eco-top-1 |
| lookups per kcycle | at least 7,800 | 8,000 | 5,409 (missed, pending) | bench `test=workload`, 197f431 and `eco/` |
| returns per kcycle | at least 3,800 | 3,951 | 2,691 (missed, pending) | bench `test=workload`, 197f431 and `eco/` |
| return pins to `warp_ready` | at most 5 cycles | 4 | not measured | bench, every run |
| intake pins to `warp_ready` | at most 7 cycles | 6 | not measured | bench, every run |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,303 placed and routed | 34 added and 1 removed by the ECO, 3 swapped to a faster threshold | cell_count; slice-10, eco-slice-6 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (top-4), 15,741 placed and routed | as the base | top-4, top-14 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.3% at the start of placement | as the base | slice-10, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | as the base | top-14, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | as the base | slice-10, own check |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | as the base | top-14, own check |
| SLVT share | at most 25% | slice 0.83% (211 of 25,303 cells), top 0.97% (153 of 15,741 cells) | — | slice-10, top-14, own check |
| static IR drop | 1% slice, 2% top, per rail | slice 0.87% VDD and 0.30% VSS, top within 2% (sign-off `ir` passes, fed at the parent's strap crossings; the own target read 1.32% VDD and 1.92% VSS on the flow's estimate after placement) | sign-off `ir` passes at both levels | slice-10, top-14, eco runs |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage` passes at both levels | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants` passes at both levels | sign-off, 197f431 and `eco/` |
| scan chains | flushed at both levels | slice: 4 chains of 880 to 882 flops; top: 6 chains, 4 through the slices (7,040 to 7,056 flops) and one for each clock (3,146 and 53 flops), on the final netlists | slice: 4 chains of 881 to 885 flops | own check, slice-10, top-14, eco-slice-6 |
| clock skew | at most 56 ps (own target) | slice 50.4 ps at SS and 38.6 ps at FF; top 29.1 ps at SS and 25.1 ps at FF; top against slice registers 52.6 ps at SS and 55.1 ps at FF | — | own check, slice-10, top-14 |
| flat timing | met across the hierarchy | met at SS and FF in both modes: setup +7.8 ps and hold +5.0 ps inside the top, and across the slice edge hold at least 30.2 ps | not run | own check, top-14 |
| ECO cells | at most 150 added or moved per slice | — | 34 added and 1 removed, equivalence proved, scan flush passes | sign-off `frozen` and `equiv`, eco-slice-6 |

## Status

RTL is frozen at 197f431 (`runs/rtl_freeze.rst`), and the ECO revision is
the patch in `eco/`. Both slices sign off. The tops end with `drc` open on a fault of the command, so they are not signed off as a whole (see the release table).

Closed:

- The slice (run slice-10): SIGNOFF PASS in a recorded run and in a release
  run, scan flush, and 9 of 9 own targets (`runs/slice_clock_skew.rst`).
- The top's clock (`runs/top_clock_tree.rst`). The top builds its own trunk
  along the spine, and the repair on the routed database is preceded by a
  balance on the router's extraction. It swaps clock cells for their twins of
  another threshold, which keep their wires: the slices' delay chains come
  within 10 ps of each other, and the top's registers within 29 ps at SS. All
  11 own targets are met in run top-14, including the balance against the
  slices' registers (52.5 ps at SS and 55.1 ps at FF against 56 ps).
- The top's input hold (`runs/top_clock_tree.rst`). The SDC takes the register
  nearest the mean clock arrival as each budget's reference when it is read.
  The repair now reads it after the balance and the extraction, as sign-off
  does, and top-14's hold passes at every corner.
- The ECO revision's slice (`runs/eco_slice.rst`). The hold term comes from
  registers, and the script places its gates near their pins. A
  threshold touch-up on the routed ECO takes the base path through the stage
  hold from -0.3 ps to +5.2 ps. The held-lookup case of the bench now reads its
  window only once it has passed. Run eco-slice-6 ends in SIGNOFF PASS, with
  34 cells added and 1 removed, equivalence proved and the scan flush passing.
- The ECO top (`make eco-top`): the base top's layout around the ECO slice,
  with the slice's abstracts compared, the GDS streamed again and the top's
  own views written with the ECO slice's views.
- `make signoff` builds both revisions at both levels and runs the four
  sign-off runs side by side. The ECO stages are keyed by content, like the
  flow's.
- The specification of both revisions, the models with the revision as a
  switch, the bench with the ECO cases, coverage and mutants at both levels
  and revisions, the constraints of both modes, the hand-off views (`make
  handoff`), and the own checks (scan flush, four-state, flat timing,
  floorplan, targets and the register files' M4), each seen to fail on its
  bad input.

Open:

- The top's `drc` check finds markers of rule M4.W.3 on the register files'
  supply pins inside the slices, because `signoff` draws the register file's
  LEF pins only at the level that places it (`runs/drc_m4w3.rst`). Tried again
  with signoff 1.6d: the same 2,650 markers. The row is pending as a fault of
  the command at both revisions, and the own target `macro_m4` stands in, so
  the top can end no better than SIGNOFF OPEN, and its release run fails.
- The ECO revision misses the workload goals (5,409 and 2,691 per kcycle
  against 7,800 and 3,800): with clears first at the write ports, a clear
  holds the allocation write in 12 to 18% of slice cycles, and no design of
  the hold and ready terms recovered it (`runs/eco_rtl.rst`). This is the
  figure that the review of texture-burst traffic awaits.
- The ECO slice's setup margin on the base path through the stage hold rests
  on three threshold swaps (+5.2 ps). The ECO top was signed off on the base
  top's layout without a timing change at the top.
- Class 2 of the closure work (the allocation input's decode) was not changed
  structurally: its setup passes, and hold buffers still sit at the
  allocation ports on the setup path. Class 7 (the M7 strap pitch) was not
  touched.
- Icarus 13 cannot compile 12 lines of the RTL (a variable index on the outer
  dimension of a packed array followed by a select), so the four-state check
  simulates, in Icarus, the RTL as Yosys elaborates it.
- Mutants that no input at the pins can reach survive: the allocation hold
  that the base keeps for the ECO, and a follows record whose warp empties
  first; one at the top needs 2^32 counted events.
- The top reads the slice through an abstract without M6 obstructions and
  lays them over each slice itself (see `doc/plan.rst`). A parent that places
  the top reads the top's own abstract, which has not been tried in a parent.
- `doc/integration.rst` quotes the power figures, IR shares and slice
  abstract of slice-8 and top-9, which were not read again from the release
  runs. `make handoff` ran on the release databases of both revisions, and
  all 24 resolved SDC files passed their check.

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

The test command is `make ci`, which `.ci/run` calls. It took 14 min 55 s on
15 cores from a clean checkout of 8bd35fa with an empty HOME, beside two
sign-off runs of the top.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its placement views, early sign-off at both levels, and the floorplan check with its failing case |
| `make final LEVEL=sb_slice` | the slice from synthesis through clock tree, routing, route repair, fill, extraction and GDS |
| `make views LEVEL=sb_slice` | the slice's abstract and timing views (SS, FF, TT) for the top, from the final database |
| `make final LEVEL=gyrfalcon_sb` | the top, with the slice's views |
| `make signoff` | both revisions at both levels from the checkout to GDS, the slices' two `signoff run`s beside the tops' build, then the tops' two runs (`SIGNOFF_FLAGS=--record` or `--release`; `SIGNOFF_SLICE_JOBS` and `SIGNOFF_TOP_JOBS` cores for each run), and the own checks of both revisions (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner and the routed database of each level and revision in `build/handoff/`, from the built products (`REVISIONS=base` or `eco`) |
| `make scan-flush LEVEL=...` | shifts a pattern through every chain of the final netlist and compares it with the traced chains |
| `make four-state` | a short Icarus simulation in which no control output may be unknown after reset |
| `make flat-timing` | the whole hierarchy timed flat in OpenSTA, every slice copy, SS and FF, both modes |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split and ECO spares |
| `make check LEVEL=...` | the floorplan and scan targets of the placed level |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest` | each own check on its bad input, where it must fail |
| `make eco-rtl` | the ECO revision's RTL and bench: `eco/rtl.patch` and `eco/tb.patch` applied to copies in `build/eco/` |
| `make eco-synth eco-slice` | the ECO revision synthesized, and the ECO script (`flow/eco.py`) run on the routed base slice, its setup touched up by threshold swaps (`flow/eco_timing.tcl`), then filled, extracted, streamed and its views written, in `build/eco/sb_slice/` |
| `make eco-top` | the ECO top: the base top's routed layout around the ECO slice, its GDS and views, in `build/eco/gyrfalcon_sb/` |
| `make eco-flat-timing eco-top-scan-flush eco-four-state eco-targets` | the own checks on the ECO revision's products, with reports in `build/eco/` |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff eco-top-signoff` | the ECO slice's scan flush and its sign-off (`signoff/sb_slice.eco.toml`), and the ECO top's sign-off (`signoff/gyrfalcon_sb.eco.toml`), each in its own folder |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
