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

![routed top, run top-24](runs/gyrfalcon_sb_route.png)

The routed top of release 1.2 (run top-24, built by `make signoff` from a
fresh clone of a8ca9ce brought forward to b71ba7e; `flow/layout_image.py`
on its GDS), drawn in metal
layers M3 to M7. The eight slices stand in two rows with their ports facing
the spine, the steering registers, the return broadcast and the status
registers lie in the spine, and the scheduler wires cross the south row on
M7.

## Release 1.2

Release 1.2 makes the ECO revision's change (the same patch in `eco/`) with
metal and via layers alone, on the spare fabric. It is the set of products
of b71ba7e (runs slice-19, eco-slice-27, top-24 and eco-top-6), built by
one `make signoff SIGNOFF_FLAGS=--record THREADS=8` from a fresh clone of
a8ca9ce in an empty build folder. That make was brought forward three times,
to 4a7321b, 7ceb124 and b71ba7e (the clock balance's delay buffers, below),
and each time went on from the stages that were built, since stages are
keyed by the content of their inputs; the pending row was removed at
06e5b2d, before the tops' recorded runs started. The release runs were then
started by hand on the same build with `--release`, each in its own
folder. All eight runs ended in SIGNOFF PASS, and the make's own checks passed at both levels and revisions. Releases 1.0 and 1.1 stay buildable from their
commits.

| configuration | recorded run | release run |
|---|---|---|
| `sb_slice` (base slice, slice-19) | SIGNOFF PASS, 27 checks | SIGNOFF PASS, 28 checks |
| `sb_slice-eco` (ECO slice, eco-slice-27) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `gyrfalcon_sb` (base top, top-24) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `gyrfalcon_sb-eco` (ECO top, eco-top-6) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |

The runs stood in a clone outside the project's folder, so `lock` had
nothing to compare and reads N/A in each; `signoff lock` in the checkout
passes. `runs/signoff_*.txt` keep the consoles of the recorded and release
runs, `runs/signoff_1.2_first_*.txt` those of the first release build
(3481cb9: slice-18, eco-slice-26, top-22, eco-top-5), and
`runs/signoff_1.1_*.txt` and `runs/signoff_1.0_*.txt` those of the earlier
releases.

- The ECO script (`flow/eco.py`) builds every gate of the change from
  spares. It places, sizes and swaps nothing, starts from the base slice's
  finished database with its fill, and the ECO slice keeps `base_layers`.
  Functions that no group holds are built from those it does, critical
  gates take the fastest spare in reach with the late input on its fastest
  pin, and `make eco-mapper-selftest` shows the script stopping on a
  function beyond the fabric. eco-slice-27 took 53 spares (7 INV, 15 NOR2,
  3 NAND2, 6 AO21, 6 OA21, 7 BUF, 5 SDFH, 4 TIEHI); sign-off `frozen` reads
  0 cells added, removed, resized or moved and 137 nets rerouted, and
  `equiv` passes.
- Its GDS differs from the base slice's in M1 to M6 and V1 to V5 alone, and
  the two tops' GDS in the same 11 layers, inside the slice cells
  (`scripts/layout_compare.py layers`).
- 1.2 has a new base. On release 1.1's base three attempts (eco-slice-12 to
  14) passed `frozen` and `equiv` but missed setup at SS by 19.0 ps at
  best, at the matrix's `warp_ready` registers through the stage hold. The
  stage hold's path class therefore keeps 105 ps of setup reserve in the
  flow's repairs (the best attempt cost 96.8 ps there; slice-19 keeps
  114.8 ps), and route repair splits every net of two loads or more that
  the extraction reads over the slew limit. The base layout products of 1.2
  are therefore not those of 1.1.
- The top's clock balance at FF passes: 54.6 ps in the base and 54.7 ps in
  the ECO revision against 55.55 ps (top-22 read 56.4 and 56.5 ps). The
  balance now puts the tree's delay buffer in front of a tap or clock gate
  whose registers stay under its aim with every cell at the slowest
  threshold (8 such buffers in top-24), and keeps 18 ps on its early side
  instead of 15 (`runs/top_clock_tree.rst`, Delay in front of taps out of
  steps). The slices' sign-off figures are those of the first release
  build (slice-18, eco-slice-26), and the ECO slice's picture from this
  build is byte for byte the earlier one.
- The ECO top's `frozen` compares it with the base top's routed and
  repaired database on every metal and via layer, with placement, pins and
  clock tree kept. The command refuses the base top's final database as
  the start, since the ECO top's own holds the same bytes, and from the
  earlier database `base_layers` would read the base's own fill.
- Own checks: scan flush, four-state and flat timing pass at both
  revisions, and every own target passes: the slices' 20 of 20 and the ECO
  slice's 16 of 16 (its clock budget +0.1 ps against 0.9 ps), each top's 17
  of 17. The make ended without a failure.
- No `request_mask` clone is taken: no spare flop lies within 5 um of those
  registers, so each keeps its own QN, and the two slowest hand their base
  loads to a spare buffer.
- The tops' timing views give `core_clk` clock tree paths that reach the
  slices' registers (`doc/integration.rst`), and `make handoff` checks every
  model against the registers' mean arrival.

![ECO slice, run eco-slice-27](runs/sb_slice_eco.png)

The ECO slice of run eco-slice-27 (`make eco-image` on the first release
build; eco-slice-27 is byte for byte eco-slice-26 and eco-slice-25): the
wires that differ from the base GDS in red, the taken spares in blue.

## Release 1.1

Release 1.1 is the set of products that commit 285578b builds, signed off
by a release make on its build from a clone at 19e6de2 (the same inputs).

Release 1.1 gives both levels a fabric of spare cells, so that a later
change can be made on the metal and via layers alone, and closes the paths
that the known changes touch with a setup reserve of 25 ps
(`doc/plan.rst`, Spare-cell fabric). The RTL, constraints, outlines and
locked limits are those of release 1.0.

Its products are those that `make signoff SIGNOFF_FLAGS=--record` built
from a fresh clone of 7b50bad in an empty build folder: runs slice-14,
eco-slice-11, top-20 and eco-top-4. That make was brought forward three
times, to d62052d (route repair's last design-rule pass on the placement
estimate), 0b8544b (15 ps on the early side of the top's clock balance)
and 285578b (buffers for the far loads of nets over the slew limit), and
each time went on from the stages that were built, since stages are keyed
by the content of their inputs (`runs/spare_fabric.rst`, The second release
build). The products are those of 285578b. The slice and the ECO slice are
byte for byte those of the first build's slice-13 and eco-slice-10.

The four runs with `--record` wrote the figures in `runs/signoff.csv`. The
two tops' recorded runs failed `electrical` on one item alone: the pending
row of the first build's slew miss, under which nothing failed any more
("remove the row"). Every slew item passed. The rows were removed (19e6de2,
which changes no input of the build), and
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_SLICE_JOBS=7` then ran on the
same build from a clone at that commit. All four release runs ended in
SIGNOFF PASS. Its own checks (`runs/signoff_1.1_*.txt` keep the excerpts of
both makes) passed at both levels of both revisions, except one: the ECO
revision's clock balance at FF reads 56.3 ps against the own target of 56
(55.1 ps in the base), and stands in `signoff/pending` as an own row of the
ECO revision (6bd416e, which also changes no input of the build).

| configuration | recorded run | release run |
|---|---|---|
| `sb_slice` (base slice, slice-14) | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 29 checks |
| `sb_slice-eco` (ECO slice, eco-slice-11) | SIGNOFF PASS, 29 checks | SIGNOFF PASS, 30 checks |
| `gyrfalcon_sb` (base top, top-20) | SIGNOFF FAIL, 28 passed, `electrical` failed on the stale pending row alone | SIGNOFF PASS, 30 checks |
| `gyrfalcon_sb-eco` (ECO top, eco-top-4) | SIGNOFF FAIL, 29 passed, `electrical` failed on the stale pending row alone | SIGNOFF PASS, 31 checks |

![placed slice with its spare groups, run slice-13](runs/sb_slice_spares.png)

The placed slice of release 1.1 (run slice-13, which slice-14 repeats), with
each of its 36 spare groups framed in red: the 7 x 4 grid, the fast groups
at the write ports and in the allocator, and one group west of bank 1. The
top's fabric (`runs/gyrfalcon_sb_spares.png`, from run top-20's placement,
whose picture is top-17's pixel for pixel) has 35 full groups in two rows
along the spine and 20 small groups in the port rows.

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
- Global route repeats its design-rule repair after its timing repairs,
  whose buffer removal had left 66 pins of the top over the slew limit.
  Route repair buffers the far loads of every net that the extraction reads
  over the slew limit, and ends with a design-rule pass on the placement
  estimate, since the resizer reads no extracted wires.
- The top's clock balance keeps 15 ps on its early side, where the pairs
  of top and slice registers bind at FF.
- An own pending row may name one revision (`eco/NAME`), since both
  revisions name their target rows alike and a common row that one revision
  meets is stale in the other.

## Release 1.0

Release 1.0 is the set of products that one `make signoff` built from a
clean clone of commit bed7958: runs slice-11, eco-slice-7, top-15 and
eco-top-2, each signed off in a recorded and a release run
(`runs/signoff_1.0_*.txt` keep both excerpts, and `runs/runs.rst` the runs). It
stays buildable from that commit, which has the five spare clusters of the
slice and no spares at the top, and whose ECO used 3 spares, placed 34 new
cells and closed its setup with three threshold swaps.

## Targets and results

Figures are from the recorded runs of release 1.2 (slice-19, eco-slice-27,
top-24, eco-top-6) and the own checks of the same make, unless a row names
an older run or commit. Timing is at SS (setup) and FF (hold), with 5%
derates and 35 ps and 8 ps of uncertainty. Every figure that involves the
register-file macros, or the slice as the top sees it, is an estimate,
because the macros' Liberty view is typical only. The ECO revision's slice
is the ECO script's edit of the finished base slice, and its top is the
base top's layout around it. Release 1.0's and 1.1's figures are in
`runs/spare_fabric.rst` and `runs/eco_slice.rst`, and release 1.1's table
in this file at 3481cb9.

| target | specification | base revision | ECO revision | run |
|---|---|---|---|---|
| sign-off, slice | SIGNOFF PASS | SIGNOFF PASS, recorded and release runs | SIGNOFF PASS, recorded and release runs | slice-19, eco-slice-27 |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, recorded and release runs | SIGNOFF PASS, recorded and release runs | top-24, eco-top-6 |
| clock, slice | 900 MHz at SS | setup WNS +10.1 ps, hold WNS +6.6 ps (sign-off `slack`) | setup WNS +8.7 ps, hold WNS +6.4 ps, no threshold swap | slice-19, eco-slice-27 |
| clock, top | 900 MHz at SS | setup WNS +36.6 ps, hold WNS +3.1 ps (sign-off `slack`) | setup WNS +36.6 ps, hold WNS +3.1 ps, with the ECO slice's views | top-24, eco-top-6 |
| setup reserve, slice | about 25 ps on the paths that the known changes touch; 105 ps on the stage hold since 1.2 | stage hold +114.8 ps, write-port selects at least +242.7 ps, `alloc_ready` +251.5 ps (own target) | the stage hold's margin after the ECO: 24.7 ps (`eco_spares.rpt`) | slice-19, eco-slice-27 |
| spare fabric, slice | every cell within 20 um of a full group, 1% to 3% of cells | 36 groups, 590 cells (2.29% of 25,760), worst 17.54 um | 53 spares taken from 22 groups; over the 14 untaken groups the worst cell lies 49.38 um away, 7,016 cells beyond 20 um (recorded) | own target, slice-19, eco-slice-27 |
| spare fabric, top | spine cells within 30 um of a full group, port rows every 60 um, 1% to 4.5% of cells | 55 groups (35 full, 20 small), 660 cells (4.03% of 16,366); spine worst 26.65 um, port rows worst 28.27 um, 3 channel cells unchecked | as the base, no spare taken | own target, top-24 |
| lookups per kcycle | at least 7,800 (base); recorded with no bound (ECO) | 8,000 | 5,409, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| returns per kcycle | at least 3,800 (base); recorded with no bound (ECO) | 3,951 | 2,691, the figure for the review of texture-burst traffic | sign-off `bench`, workload test |
| return pins to `warp_ready` | at most 5 cycles | 4 | 4 | sign-off `bench` of each top |
| intake pins to `warp_ready` | at most 7 cycles | 6 | 6 | sign-off `bench` of each top |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,760 placed and routed, 590 of them spares | 25,760 placed: none added, removed, resized or moved | cell_count; slice-19, eco-slice-27 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (top-4), 16,366 placed and routed | as the base | top-4, top-24 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.34% at the start of placement, before the fabric | as the base | slice-19, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | as the base | top-17 and top-24, own floorplan check and sign-off `placement` |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | 350 of 1,050, no slice metal inside | own check, slice-19, eco-slice-27 |
| SLVT share | at most 25% | slice 1.47% (378 of 25,760 cells); top 0.99% (162 of 16,366) | slice 1.47% (378 of 25,760), no threshold swap | own check, slice-19, eco-slice-27, top-24 |
| static IR drop | 1% slice, 2% top, per rail | slice 0.48% VDD and 0.32% VSS; top 0.62% VDD and 0.89% VSS (fed at the parent's strap crossings) | slice 0.48% and 0.32%; top 0.55% and 0.78% | slice-19, top-24, eco-slice-27, eco-top-6 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage` passes at both levels | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 19 of 20 | sign-off `mutants`, slice-19, eco-slice-27, top-24, eco-top-6 |
| clock skew | at most 56 ps (own target, 5% of the period: 55.55 ps) | slice 46.2 ps at SS and 35.8 ps at FF; top 17.0 ps and 29.4 ps; top against slice registers 43.8 ps at SS and 54.6 ps at FF (top-22: 56.4 ps at FF) | slice 46.6 ps and 35.9 ps; top against the ECO slice's registers 44.2 ps at SS and 54.7 ps at FF | own check, slice-19, eco-slice-27, top-24, eco-top-6 |
| scan chains | flushed at both levels | passed on every chain of both levels (slice 900, 900, 900 and 898 flops, spare flops among them; top 7,200, 7,200, 7,200 and 7,184 through the slices, 3,214 and 55) | the same chains passed | own check, release 1.2's make |
| four-state after reset | no unknown control output | pass: 361 `core_clk` and 161 `hclk` cycles, 16 transfers | pass on the ECO RTL, the same cycles | own check, release 1.2's make |
| flat timing | met across the hierarchy | met at SS and FF in both modes: setup +10.1 ps, hold +2.8 ps, and across the slice edge hold at least 43.9 ps | met at SS and FF in both modes: setup +8.7 ps, hold +2.1 ps, across the slice edge hold at least 43.6 ps | own check, release 1.2's make: top-24, eco-top-6 |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | no top shape outside the bands | own check, top-24, eco-top-6 |
| ECO cells | at most 150 added or moved per slice; 0 for the ECO since 1.2 | — | none added, moved, resized or removed, 53 spares taken, 137 nets rerouted, equivalence proved | sign-off `frozen` and `equiv`, eco-slice-27 |

The latency rows come from the bench, which compares `warp_ready` with its
model in every cycle of every test, and whose model makes a return visible
four cycles after it reaches the pins and a new head with nothing pending
six cycles after its intake. The ECO bench keeps that model, so its passing
run gives the same figures.

## Status

RTL is frozen at 197f431 (`runs/rtl_freeze.rst`), and the ECO revision is
the patch in `eco/`. Release 1.0 (bed7958) and release 1.1 (products of
285578b) are signed off at all four configurations. Release 1.2 (products
of b71ba7e; runs slice-19, eco-slice-27, top-24 and eco-top-6) ends in
SIGNOFF PASS at all four configurations in both its recorded and its
release runs, and every own check of both levels and revisions passed; `signoff/pending` holds no row.

Closed in release 1.2:

- The tops' clock balance at FF: 54.6 ps between a top register and a slice
  register in top-24 against 55.55 ps (56.4 ps in the first build's top-22).
  The balance now puts the tree's delay buffer in front of a tap or clock
  gate that runs out of threshold steps under its aim, and keeps 18 ps on
  its early side (`runs/top_clock_tree.rst`, Delay in front of taps out of
  steps; `make spef-selftest` for its extraction edit).
- The ECO revision's change on the metal and via layers alone: 53 spares,
  no cell added, removed, resized or moved, no threshold swap, GDS
  differences in M1 to M6 and V1 to V5 alone at both levels, `frozen` and
  `equiv` in SIGNOFF PASS. Three attempts on release 1.1's base missed by
  19.0 ps at best, and the cause went into the base as a change of the
  stage hold's path class (105 ps of reserve in the flow's repairs) and of
  route repair (every net of two loads or more over the slew limit split),
  so 1.2's base layout products are new (`runs/eco_slice.rst`).
- The three-release table of the ECO (`runs/eco_slice.rst`, The three
  releases).
- The tops' timing models: `write_timing_model` chose the earliest and
  latest sinks with a slice view's own clock tree path added but wrote only
  the arrival at the slice's clock pin, which left the SS model 185 ps
  short and the FF model's minimum (a top register, 284.7 ps) above its
  maximum (a slice pin, 214.3 ps). `flow/views.tcl` now writes the measured
  paths, and `make handoff` fails on a model whose minimum exceeds its
  maximum or whose path lies more than the skew target from the registers'
  mean arrival (shown failing in `make handoff-selftest`).
- Route repair's line after its repairs in `route_wns.rpt` is labelled as
  the placement estimate of the last design-rule pass, which it reads.
- DR-23 to DR-25 are in `doc/design_review.rst`.

Closed in release 1.1:

- The spare fabric at both levels (`flow/spares.py`, `doc/plan.rst`), with
  its own check in `make targets` at both levels and revisions, seen to fail
  on a placed database with one group removed and on a taken spare that is
  still tied (`make targets-selftest`).
- The setup reserve on the stage hold, the four write-port selects and
  `alloc_ready`: every path set keeps more than 25 ps in slice-14, the stage
  hold 51.3 ps. Its own target is seen to fail on a slice with forty buffers
  in front of `alloc_ready`'s register.
- The ECO on the fabric (`runs/eco_slice.rst`): 27 spares taken (18 gates,
  5 flops, 4 ties), 13 new cells against 34, no new flop and no cell
  removed, SIGNOFF PASS with `frozen` and `equiv`.
- The tops' slew: the first build's tops (top-17, eco-top-3) had 37 to 40
  scan-enable pins of `u_counters` at up to 0.4235 ns against 0.32 ns. Global
  route now repeats its design-rule repair after its timing repairs, and
  route repair buffers the far loads of every net that the extraction reads
  over the limit. Every slew item of top-20 and eco-top-4 passed.
- The top's clock balance at FF: 55.1 ps between a top register and a slice
  register against 56 ps (56.5 ps in top-17), with 15 ps kept on the balance's
  early side.
- The review findings DR-18 to DR-22 (`doc/design_review.rst`).
- `make -n signoff` on a fresh clone prints the whole plan (591 lines at 39b99f8) and
  starts nothing: the ECO synthesis key now has a rule that prints the ECO
  synthesis in a dry run.
- The slice's `drc` has drawn every one of the 24 windows over the register
  files on the release slice, in the recorded run and ten further seeds
  (`runs/drc_m4w3.rst`).
- `doc/integration.rst` gives release 1.1's figures, from a `make handoff` on
  the release build, whose SDC check passed on all 24 files.

Open:

- The tops' hold at FF in sign-off is +3.1 ps in top-24 (+6.2 ps in
  top-22): the delay buffers and the 18 ps early side made the top's
  earliest registers later, and route repair holds 5 ps of hold margin. The
  flat timing's hold reads +2.8 ps (base) and +2.1 ps (ECO) at SS. Both pass, with less
  margin than the first build had; the paths were not read further.
- The ECO top's `frozen` keeps placement, pins and clock tree and compares
  every metal and via layer against the base top's routed and repaired
  database, not `base_layers` against its final database, which release
  1.2 set out to keep: the command refuses that start, which holds the ECO top's own
  bytes. The GDS comparison of the two tops stands in for the base layers.
- The tops' recorded runs of release 1.1 are not SIGNOFF PASS: they failed
  `electrical` on the stale pending row of the first build's slew miss
  alone. The release runs on the same build passed.
- The ECO's clock budget (0.9 ps on the slice's latest register at FF)
  holds: +0.8 ps on release 1.1's base (eco-slice-15), +0.1 ps on the new
  one (eco-slice-26 and eco-slice-27). The router does not keep the changed nets off the
  latest registers' leaves: a rule of twice the spacing on every changed
  net did not route (eco-slice-22), and no blockage was tried.
- No `request_mask` clone is taken on the new base, since no spare flop
  lies within 5 um of those registers; each keeps its own QN, with its base
  loads on a spare buffer where one is free within 20 um (two of four).
- After the ECO the untaken groups leave cells up to 33 um from a full group
  (2,448 cells over 20 um in eco-slice-10) and up to 49.4 um in eco-slice-26
  and eco-slice-27 (7,016 cells); the ECO revision records this figure without a bound.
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

The test command is `make ci`, which `.ci/run` calls. It passed on a clean
clone of f77942c with an empty HOME (`make ci THREADS=4 CI_JOBS=3`, beside a
build, so its time says nothing). It took 11 min 36 s
on 15 cores from a clean checkout of 6bd416e with an empty HOME, with the
machine otherwise idle (10 min 41 s on 285578b at the lowest priority beside
the release build's top routing).

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its placement views, early sign-off at both levels, and the floorplan check with its failing case |
| `make final LEVEL=sb_slice` | the slice from synthesis through clock tree, routing, route repair, fill, extraction and GDS |
| `make views LEVEL=sb_slice` | the slice's abstract and timing views (SS, FF, TT) for the top, from the final database |
| `make final LEVEL=gyrfalcon_sb` | the top, with the slice's views |
| `make signoff` | both revisions at both levels from the checkout to GDS, the slices' two `signoff run`s beside the tops' build, then the tops' two runs (`SIGNOFF_FLAGS=--record` or `--release`; `SIGNOFF_SLICE_JOBS` and `SIGNOFF_TOP_JOBS` cores for each run), and the own checks of both revisions (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner and the routed database of each level and revision in `build/handoff/`, from the built products (`REVISIONS=base` or `eco`), with each SDC and each timing model's clock tree paths checked |
| `make scan-flush LEVEL=...` | shifts a pattern through every chain of the final netlist and compares it with the traced chains |
| `make four-state` | a short Icarus simulation in which no control output may be unknown after reset |
| `make flat-timing` | the whole hierarchy timed flat in OpenSTA, every slice copy, SS and FF, both modes |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split, the spare fabric (reach, count, masters, ties, flops, outputs) and, at the slice, the setup reserve (105 ps on the stage hold, 25 ps elsewhere); the ECO slice also the clock budget at FF |
| `make check LEVEL=...` | the floorplan and scan targets of the placed level |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest` | each own check on its bad input, where it must fail |
| `make eco-rtl` | the ECO revision's RTL and bench: `eco/rtl.patch` and `eco/tb.patch` applied to copies in `build/eco/` |
| `make eco-synth eco-slice` | the ECO revision synthesized, and the ECO script (`flow/eco.py`) run on the finished base slice, building every gate from spares of the fabric and placing nothing, timed on its own extraction (`flow/eco_timing.tcl`, which writes each taken spare's slack into `eco_spares.rpt`), then extracted, streamed and its views written, in `build/eco/sb_slice/` |
| `make eco-mapper-selftest` | the ECO script on the change plus a majority gate, which no group holds: it must stop and write no database |
| `make finder-selftest` | the finders of the stage hold (`flow/reserve_nets.py`) and of the ECO (`scripts/eco_objects.py`, which lists what the ECO script finds on any database from the stitch on) on slices where the net they look for has a twin or is gone, and the reserve's `write_port_0` pattern on a slice with a second write gate: each must stop on its count (about a minute, from CI's stitched and placed slice) |
| `make eco-image` | a picture of the ECO slice, with the wiring that differs from the base and the taken spares marked |
| `make eco-top` | the ECO top: the base top's routed layout around the ECO slice, its GDS and views, in `build/eco/gyrfalcon_sb/` |
| `make eco-flat-timing eco-top-scan-flush eco-four-state eco-targets` | the own checks on the ECO revision's products, with reports in `build/eco/` |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff eco-top-signoff` | the ECO slice's scan flush and its sign-off (`signoff/sb_slice.eco.toml`), and the ECO top's sign-off (`signoff/gyrfalcon_sb.eco.toml`), each in its own folder |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
