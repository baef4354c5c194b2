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

![routed top, run top-17](runs/gyrfalcon_sb_route.png)

The routed top of release 1.1 (run top-17, built by `make signoff` from a
clean clone, at d28242c), drawn in metal layers M3 to M7. The eight slices
stand in two rows with their ports facing the spine, the steering
registers, the return broadcast and the status registers lie in the spine,
and the scheduler wires cross the south row on M7.

## Release 1.1 (recorded, not yet released)

Release 1.1 gives both levels a fabric of spare cells, so that a later
change can be made on the metal and via layers alone, and closes the paths
that the known changes touch with a setup reserve of 25 ps
(`doc/plan.rst`, Spare-cell fabric). The RTL, constraints, outlines and
locked limits are those of release 1.0. Its products are those that
`make signoff SIGNOFF_FLAGS=--record` built from a fresh clone of fd55ec3
in an empty build folder: runs slice-13, eco-slice-10, top-17 and
eco-top-3. That make was stopped twice by sign-off findings and brought to
19c6ff3 (a slew margin in route repair) and then to d28242c (spare buffers
for far loads of the ECO's spare flops), and each time went on from the
stages that were built, since stages are keyed by the content of their
inputs (`runs/spare_fabric.rst`). The products are those of d28242c. Its
four runs with `--record` wrote the figures in `runs/signoff.csv`. The make
with `--release` on the same build has not been run yet.

| configuration | recorded run | release run |
|---|---|---|
| `sb_slice` (base slice, slice-13) | SIGNOFF PASS, 28 checks | not run yet |
| `sb_slice-eco` (ECO slice, eco-slice-10) | SIGNOFF PASS, 29 checks | not run yet |
| `gyrfalcon_sb` (base top, top-17) | SIGNOFF FAIL, 28 passed, `electrical` failed (slew at 37 to 40 scan-enable pins, pending) | not run yet |
| `gyrfalcon_sb-eco` (ECO top, eco-top-3) | SIGNOFF FAIL, 29 passed, `electrical` failed (the same pins, pending) | not run yet |

![placed slice with its spare groups, run slice-13](runs/sb_slice_spares.png)

The placed slice of release 1.1 (run slice-13), with each of its 36 spare
groups framed in red: the 7 x 4 grid, the fast groups at the write ports and
in the allocator, and one group west of bank 1. The top's fabric
(`runs/gyrfalcon_sb_spares.png`) has 35 full groups in two rows along the
spine and 20 small groups in the port rows.

What changed from release 1.0 (`runs/spare_fabric.rst`):

- The place stage lays out the fabric after global placement and before the
  scan stitch (`flow/spares.py`). Its 72 spare flops in each slice and 70 at
  the top are on the chains and on leaves of the clock tree, and are fixed
  after the tree's repair. The repairs after the tree free them and keep
  their masters.
- The slice's repairs hold the stage hold, the four write-port selects and
  `alloc_ready` to a reserve of 25 ps (`reserve_paths` in the slice's
  settings). The reserve is the flow's alone; sign-off and the hand-off
  views read the plain constraints.
- The ECO script takes a spare of the fabric within 15 um before it places
  a new cell, takes spare flops for its five registers, and leaves the
  buffers that lose their loads in place. Route repair keeps a slew margin
  of 10%.
- `make targets` checks the fabric at both levels and revisions and the
  slice's reserve. The floorplan check measures utilization before the
  fabric. `make -n signoff` prints the whole plan of a fresh checkout.

## Release 1.0

Release 1.0 is the set of products that one `make signoff` built from a
clean clone of commit bed7958: runs slice-11, eco-slice-7, top-15 and
eco-top-2, each signed off in a recorded and a release run
(`runs/signoff_1.0_*.txt` keep both excerpts, and `runs/runs.rst` the runs). It
stays buildable from that commit, which has the five spare clusters of the
slice and no spares at the top, and whose ECO used 3 spares, placed 34 new
cells and closed its setup with three threshold swaps.

## Targets and results

Figures are from the recorded runs of release 1.1 named, unless a row names
an older run or commit. Timing is at SS (setup) and FF (hold), with 5%
derates and 35 ps and 8 ps of uncertainty. Every figure that involves the
register-file macros, or the slice as the top sees it, is an estimate,
because the macros' Liberty view is typical only. The ECO revision's slice
is the ECO script's edit of the routed base slice, and its top is the base
top's layout around it. Release 1.0's figures are in `runs/spare_fabric.rst`
beside these.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, recorded run | SIGNOFF PASS, recorded run | slice-13, eco-slice-10 |
| sign-off, top | SIGNOFF PASS | SIGNOFF FAIL, 28 passed, `electrical` failed (slew at 37 to 40 scan-enable pins, pending) | SIGNOFF FAIL, 29 passed, `electrical` failed (the same pins, pending) | top-17, eco-top-3 |
| clock, slice | 900 MHz at SS | setup WNS +5.6 ps, hold WNS +5.3 ps (sign-off `slack`) | setup WNS +2.1 ps, hold WNS +4.1 ps | slice-13, eco-slice-10 |
| clock, top | 900 MHz at SS | setup WNS +39.7 ps, hold WNS +5.2 ps (sign-off `slack`) | setup WNS +39.7 ps, hold WNS +5.2 ps, with the ECO slice's views | top-17, eco-top-3 |
| setup reserve, slice | about 25 ps on the paths that the known changes touch | stage hold +51.3 ps, write-port selects at least +301.6 ps, `alloc_ready` +229.4 ps (own target) | not a target of the ECO revision | slice-13 |
| spare fabric, slice | every cell within 20 um of a full group, 1% to 3% of cells | 36 groups, 590 cells (2.29% of 25,753), worst 17.54 um | 27 spares taken from 17 groups; over the 19 untaken groups the worst cell lies 33.2 um away (recorded) | own target, slice-13, eco-slice-10 |
| spare fabric, top | spine cells within 30 um of a full group, port rows every 60 um, 1% to 4.5% of cells | 55 groups (35 full, 20 small), 660 cells (3.98% of 16,567); spine worst 26.38 um, port rows worst 28.16 um, 3 channel cells unchecked | as the base, no spare taken | own target, top-17 |
| lookups per kcycle | at least 7,800 (base); recorded with no bound (ECO) | 8,000 | 5,409, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| returns per kcycle | at least 3,800 (base); recorded with no bound (ECO) | 3,951 | 2,691, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| return pins to `warp_ready` | at most 5 cycles | 4 | 4 | sign-off `bench` of each top |
| intake pins to `warp_ready` | at most 7 cycles | 6 | 6 | sign-off `bench` of each top |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,753 placed and routed, 590 of them spares | 25,766 placed: 13 added, none removed, 272 resized to a faster threshold | cell_count; slice-13, eco-slice-10 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (top-4), 16,567 placed and routed | as the base | top-4, top-17 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.3% at the start of placement, before the fabric | as the base | slice-13, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | as the base | top-17, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | 350 of 1,050, no slice metal inside | own check, slice-13 |
| SLVT share | at most 25% | slice 0.79% (203 of 25,753 cells) | see `runs/spare_fabric.rst` | own check, slice-13 |
| static IR drop | 1% slice, 2% top, per rail | slice 0.48% VDD and 0.32% VSS; top 0.62% VDD and 0.89% VSS (fed at the parent's strap crossings) | slice 0.48% and 0.32% | slice-13, eco-slice-10 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage` passes at both levels | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants` passes at both levels | sign-off, 197f431 and `eco/` |
| clock skew | at most 56 ps (own target) | slice 48.4 ps at SS and 37.8 ps at FF; top 23.5 ps and 21.3 ps; top against slice registers 49.4 ps at SS and 56.5 ps at FF (a miss, pending) | top against the ECO slice's registers 50.8 ps and 57.8 ps (a miss, pending) | own check, slice-13, top-17, eco-top-3 |
| scan chains | flushed at both levels | passed on every chain of both levels (slice 900, 900, 900 and 898 flops, spare flops among them; top 7,200, 7,200, 7,200 and 7,184 through the slices, 3,214 and 55) | slice passed (900, 900, 900, 898); top passed (the same chains) | own check, recorded make |
| four-state after reset | no unknown control output | pass: 361 `core_clk` and 161 `hclk` cycles, 16 transfers | pass on the ECO RTL, the same cycles | own check, recorded make and a run of `make eco-four-state` on the same build |
| flat timing | met across the hierarchy | met at SS and FF in both modes: setup +5.6 ps, hold +4.0 ps, and across the slice edge hold at least 40.6 ps | met at SS and FF in both modes: setup +2.1 ps, hold +2.4 ps, across the slice edge hold at least 40.7 ps | own check, top-17, eco-top-3 |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | no top shape outside the bands | own check, top-17, eco-top-3 |
| ECO cells | at most 150 added or moved per slice | — | 13 added, none moved or removed, 27 spares taken, equivalence proved | sign-off `frozen` and `equiv`, eco-slice-10 |

The latency rows come from the bench, which compares `warp_ready` with its
model in every cycle of every test, and whose model makes a return visible
four cycles after it reaches the pins and a new head with nothing pending
six cycles after its intake. The ECO bench keeps that model, so its passing
run gives the same figures.

## Status

RTL is frozen at 197f431 (`runs/rtl_freeze.rst`), and the ECO revision is
the patch in `eco/`. Release 1.0 (bed7958) is signed off at all four
configurations. Release 1.1 is built and recorded but not signed off: both
slices end in SIGNOFF PASS in their recorded runs, both tops in SIGNOFF
FAIL on one check (`electrical`), and the release make has not been run.
Every own check of both revisions passed in the recorded make (scan flush,
four-state, flat timing, targets) except the top's clock balance at FF.
Its two misses stand in `signoff/pending` with their figures and causes.

Closed in release 1.1:

- The spare fabric at both levels (`flow/spares.py`, `doc/plan.rst`), with
  its own check in `make targets` at both levels and revisions, seen to fail
  on a placed database with one group removed and on a taken spare that is
  still tied (`make targets-selftest`).
- The setup reserve on the stage hold, the four write-port selects and
  `alloc_ready`: every path set keeps more than 25 ps in slice-13, the stage
  hold 51.3 ps. Its own target is seen to fail on a slice with forty buffers
  in front of `alloc_ready`'s register.
- The ECO on the fabric (`runs/eco_slice.rst`): 27 spares taken (18 gates,
  5 flops, 4 ties), 13 new cells against 34, no new flop and no cell
  removed, SIGNOFF PASS in its recorded run with `frozen` and `equiv`.
- The review findings DR-18 to DR-22 (`doc/design_review.rst`).
- `make -n signoff` on a fresh clone prints the whole plan (584 lines) and
  starts nothing: the ECO synthesis key now has a rule that prints the ECO
  synthesis in a dry run.
- The slice's `drc` has now drawn every one of the 24 windows over the
  register files on the release slice, in the recorded run and ten further
  seeds (`runs/drc_m4w3.rst`).

Open:

- The tops' `electrical` (top-17 and eco-top-3): 37 to 40 scan-enable pins
  of `u_counters` see a slew of up to 0.4235 ns at SS (0.4476 ns at FF)
  against 0.32 ns, all on one net that a BUFx16f drives to 65 loads and
  100 fF. The route-repair stage runs `repair_design` before it estimates
  any parasitics (EST-0027, wire load models), so it never saw this slew;
  the slice's own slew miss of the same kind was covered by the 10% margin.
  The fix changes route repair at both levels and waits for the next build.
- The own target of the top's clock balance at FF: 56.5 ps between a top
  register and a slice register against 56 ps (57.8 ps with the ECO slice,
  55.1 ps in release 1.0). Not yet attempted.
- The release make (`SIGNOFF_FLAGS=--release`) on this build, and the
  refresh of `doc/integration.rst`, which still gives release 1.0's top
  figures.
- The ECO still needs threshold swaps: 307 on 272 cells, against 3 in
  release 1.0. The new `write_held` term reaches the issue-side hold net
  about 72 ps after the base hold, more than the 51.3 ps that the reserve
  left, because it starts at a heavily loaded `request_mask` register and
  runs through an OAI22x1 and an OR2x2 over about 25 um. A change made with
  metal and vias alone could not make these swaps. Twelve of the 13 new
  cells are functions that the groups do not hold (AND2, OR2, OAI22, AND4,
  OA211) and one an INVx2 (drive). None failed on reach.
- After the ECO the untaken groups leave cells up to 33 um from a full group
  (2,448 cells over 20 um in eco-slice-10); the ECO revision records
  this figure without a bound.
- Class 2 of the closure work (the allocation input's decode) was not changed
  structurally. Class 7 (the M7 strap pitch) was not touched.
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

The test command is `make ci`, which `.ci/run` calls. It took 12 min 59 s
on 15 cores from a clean checkout of d28242c with an empty HOME, at a lower
priority beside the release build's top routing and further `drc` runs.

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
