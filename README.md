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

![routed top, run top-15](runs/gyrfalcon_sb_route.png)

The routed top (run top-15, built by `make signoff` from a clean clone of
bed7958), drawn in metal layers M3 to M7. The eight slices stand in two rows
with their ports facing the spine, the steering registers, the return
broadcast and the status registers lie in the spine, and the scheduler wires
cross the south row on M7.

## Release 1.0

Release 1.0 is the set of products that one `make signoff` built from a
clean clone of commit bed7958, in an empty build folder: runs slice-11,
eco-slice-7, top-15 and eco-top-2. `make signoff SIGNOFF_FLAGS=--record`
built both revisions at both levels and ran the four sign-off runs with
`--record` (the figures in `runs/signoff.csv`), and `make signoff
SIGNOFF_FLAGS=--release` then ran them again on the same build with
`--release`, which fails every open item. The command refuses both flags in
one run. The release make also ran the own checks of both revisions.

| configuration | recorded run | release run |
|---|---|---|
| `sb_slice` (base slice, slice-11) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks (`record` among them) |
| `sb_slice-eco` (ECO slice, eco-slice-7) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (`record` among them) |
| `gyrfalcon_sb` (base top, top-15) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks (`levels` and `record` among them) |
| `gyrfalcon_sb-eco` (ECO top, eco-top-2) | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 31 checks (`levels` and `record` among them) |

![routed slice, run slice-11](runs/sb_slice_route.png)

The routed slice of the release (run slice-11), drawn in M3 to M7. The four
register files lie in its north half under the macro grid's straps, and its
ports lie along the south edge.

`signoff/pending` is empty. The flow, constraints, RTL and ECO patches are
those of bed7958 in every later commit. Four things about the build are
worth knowing:

- The first start, at 2ca38a8, was stopped in the slice's global routing, to
  take the order of runs of bed7958, and the second start went on from the
  stages that were built. Stages are keyed by the content of their inputs,
  and the two commits differ only in the make files of sign-off and ECO and
  in two documents.
- Before the tops' runs began, the clone was brought to 29cd712. This added
  the ECO revision's own checks to `make signoff` and emptied the pending
  list. Neither changes the input of any stage. The release make ran at
  a76f0d5, which adds only the recorded figures and records.
- In the recorded make, the own checks passed for scan flush and targets at
  both base levels, the ECO slice's scan flush and four-state. The rest
  (flat timing and the ECO top's checks) were stopped, to start the release
  make sooner, and the release make ran every own check.
- The products give the sign-off figures of timing and power of the earlier
  build of this release (slice-10, top-14, eco-slice-6 and eco-top-1), and
  the slice's placement is the same cell for cell. The only change is the
  slice's register-file supply landing (`runs/drc_m4w3.rst`).

## Targets and results

Figures are from the release runs named, products of bed7958, unless a row
names an older run or commit. Timing is at SS (setup) and FF (hold), with 5%
derates and 35 ps and 8 ps of uncertainty. Every figure that involves the
register-file macros, or the slice as the top sees it, is an estimate,
because the macros' Liberty view is typical only. The ECO revision's slice
is the ECO script's edit of the routed base slice, and its top is the base
top's layout around it.

| target | specification | base revision | ECO revision | run, commit |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, recorded and release runs | SIGNOFF PASS, recorded and release runs | slice-11, eco-slice-7 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, recorded and release runs | SIGNOFF PASS, recorded and release runs | top-15, eco-top-2 |
| clock, slice | 900 MHz at SS | setup WNS +7.8 ps, hold WNS +5.0 ps (sign-off `slack`) | setup WNS +5.2 ps, hold WNS +5.0 ps | slice-11, eco-slice-7 |
| clock, top | 900 MHz at SS | setup WNS +38.4 ps, hold WNS +5.0 ps (sign-off `slack`) | setup WNS +38.4 ps, hold WNS +5.0 ps, with the ECO slice's views | top-15, eco-top-2 |
| lookups per kcycle | at least 7,800 (base); recorded with no bound (ECO) | 8,000 | 5,409, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| returns per kcycle | at least 3,800 (base); recorded with no bound (ECO) | 3,951 | 2,691, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| return pins to `warp_ready` | at most 5 cycles | 4 | 4 | sign-off `bench` of each top |
| intake pins to `warp_ready` | at most 7 cycles | 6 | 6 | sign-off `bench` of each top |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,303 placed and routed | 25,336 placed: 34 added and 1 removed by the ECO, 3 swapped to a faster threshold | cell_count; slice-11, eco-slice-7 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (top-4), 15,741 placed and routed | as the base | top-4, top-15 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.3% at the start of placement | as the base (own target, 48.3%) | slice-11, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | as the base | top-15, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | 350 of 1,050, no slice metal inside | own check, slice-11, eco-slice-7 |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | no top shape outside the bands | own check, top-15, eco-top-2 |
| SLVT share | at most 25% | slice 0.83% (211 of 25,303 cells), top 0.97% (153 of 15,741 cells) | slice 0.84% (214 of 25,336 cells), top 0.97% | own check, slice-11, top-15, eco-slice-7, eco-top-2 |
| static IR drop | 1% slice, 2% top, per rail | slice 0.87% VDD and 0.30% VSS, top 0.62% VDD and 0.89% VSS (sign-off `ir`, fed at the parent's strap crossings) | slice 0.86% and 0.29%, top 0.54% and 0.78% | slice-11, top-15, eco-slice-7, eco-top-2 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage` passes at both levels | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants` passes at both levels | sign-off, 197f431 and `eco/` |
| scan chains | flushed at both levels | slice: 4 chains of 880 to 882 flops; top: 6 chains, 4 through the slices (7,040 to 7,056 flops) and one for each clock (3,146 and 53 flops), on the final netlists | slice: 4 chains of 881 to 885 flops; top: 4 through the slices (7,048 to 7,080 flops), 3,146 and 53 | own check, slice-11, top-15, eco-slice-7, eco-top-2 |
| four-state after reset | no unknown control output | pass: 361 `core_clk` and 161 `hclk` cycles, 16 transfers | pass on the ECO RTL, the same cycles | own check |
| clock skew | at most 56 ps (own target) | slice 50.4 ps at SS and 38.6 ps at FF; top 29.1 ps at SS and 25.1 ps at FF; top against slice registers 52.6 ps at SS and 55.1 ps at FF | slice 50.7 ps and 39.0 ps; top 29.1 ps and 25.1 ps; against the slice registers 52.9 ps and 55.0 ps | own check, slice-11, top-15, eco-slice-7, eco-top-2 |
| flat timing | met across the hierarchy | met at SS and FF in both modes: setup +7.8 ps and hold +5.0 ps inside the top, and across the slice edge hold at least 30.2 ps | met at SS and FF in both modes: setup +5.2 ps and hold +5.0 ps, across the slice edge hold at least 31.6 ps | own check, top-15, eco-top-2 |
| ECO cells | at most 150 added or moved per slice | — | 34 added and 1 removed, equivalence proved, scan flush passes | sign-off `frozen` and `equiv`, eco-slice-7 |

The latency rows come from the bench, which compares `warp_ready` with its
model in every cycle of every test, and whose model makes a return visible
four cycles after it reaches the pins and a new head with nothing pending
six cycles after its intake. The ECO bench keeps that model, so its passing
run gives the same figures. The ECO slice's spare-cell target is left out of
its table: the ECO takes three spare inverters by design (`eco.rpt`), and 47
of 50 stand as placed.

## Status

RTL is frozen at 197f431 (`runs/rtl_freeze.rst`), and the ECO revision is
the patch in `eco/`. Both revisions are signed off at both levels: one `make signoff`,
recorded and then released, ends in SIGNOFF PASS for all four configurations.

Closed:

- The top's `drc` (`runs/drc_m4w3.rst`). The slice's grid stage now lands
  each M5 strap on a register file's M4 supply pin with one V4 cut under an
  M4 pad 72 nm tall, inside the pin, in place of pdngen's two cuts under a
  pad of the pin's full 96 nm. The pad is legal by itself, so the top's
  `drc`, which sees the slice's layout without the register file's pins,
  finds no M4.W.3 marker, and both `tool:` rows are gone. The slice's own
  `drc` passes on 21 of the 24 windows over the register files, its worst IR
  drop is unchanged, and the register files' own supply nodes drop 0.13 mV
  (VDD) and 0.09 mV (VSS) more.
- One `make signoff` from a clean clone, recorded and then released. The
  slices' runs now go beside the tops' build, and `make -n signoff` starts
  nothing.
- The ECO top's own limits, which record the workload throughput with no
  bar, since it is the figure that the performance review of texture-burst
  traffic reads (`doc/interface.rst`, ECO revision).
- The own checks of the ECO revision: flat timing, the top's scan flush,
  four-state on the ECO RTL and the own targets at both ECO levels
  (`make eco-flat-timing eco-top-scan-flush eco-four-state eco-targets`),
  run by `make signoff`.
- The sign-off configurations of the two revisions share one common file
  per level (`signoff/LEVEL.common.toml`).
- Earlier: the slice's and the top's timing and clock closure
  (`runs/slice_clock_skew.rst`, `runs/top_clock_tree.rst`), the ECO slice
  (`runs/eco_slice.rst`), the specification of both revisions, the models,
  the bench, coverage and mutants at both levels and revisions, the
  constraints of both modes, the hand-off views (`make handoff`, all 24
  resolved SDC files of the release pass their check), and the own checks
  (scan flush, four-state, flat timing, floorplan, targets and the register
  files' M4), each seen to fail on its bad input.

Open:

- The ECO slice's setup margin on the base path through the stage hold
  (+5.2 ps) still rests on three threshold swaps of the touch-up stage,
  the same three cells in eco-slice-6 and eco-slice-7.
- The slice's `drc` has not checked the three windows over the middle and
  top of register file 3, which no seed drew. `macro_m4` reads all four
  register files whole.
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

The test command is `make ci`, which `.ci/run` calls. It took 11 min 34 s on
15 cores from a clean checkout of 00da370 with an empty HOME, beside the
release make's own checks.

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
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split, the spare fabric (reach, count, masters, ties, flops, outputs) and, at the slice, the setup reserve |
| `make check LEVEL=...` | the floorplan and scan targets of the placed level |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest` | each own check on its bad input, where it must fail |
| `make eco-rtl` | the ECO revision's RTL and bench: `eco/rtl.patch` and `eco/tb.patch` applied to copies in `build/eco/` |
| `make eco-synth eco-slice` | the ECO revision synthesized, and the ECO script (`flow/eco.py`) run on the routed base slice, taking spares of the fabric before it places new cells, its setup touched up by threshold swaps (`flow/eco_timing.tcl`), then filled, extracted, streamed and its views written, in `build/eco/sb_slice/` |
| `make eco-top` | the ECO top: the base top's routed layout around the ECO slice, its GDS and views, in `build/eco/gyrfalcon_sb/` |
| `make eco-flat-timing eco-top-scan-flush eco-four-state eco-targets` | the own checks on the ECO revision's products, with reports in `build/eco/` |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff eco-top-signoff` | the ECO slice's scan flush and its sign-off (`signoff/sb_slice.eco.toml`), and the ECO top's sign-off (`signoff/gyrfalcon_sb.eco.toml`), each in its own folder |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
