# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. It is built in ASAP7 in two
speed grades at SS, 900 MHz (release 1.2, closed) and 1 GHz (release 2.0,
being closed now), and in two revisions: the base, and an ECO revision in
which queued clears win the table's write ports ([Interface](doc/interface.rst)).

![routed top, run top-24](runs/gyrfalcon_sb_route.png)

The routed top of release 1.2 (run top-24, `flow/layout_image.py` on its GDS,
M3 to M7). The slices stand in two rows with their ports facing the spine,
which holds the steering, return and status registers, and the scheduler
wires cross the south row on M7.

## Targets and results

The 900 MHz figures are from release 1.2's recorded runs and its make's own
checks, unless the run column names another run. Both grades are timed at SS
(setup) and FF (hold) with 5% OCV and 35 ps and 8 ps of uncertainty, and keep
the [port budgets](doc/budgets.rst), `hclk` at 400 MHz and scan shift at
100 MHz. Figures that involve the macros, or the slice as the top sees it,
are estimates, as the macros' Liberty view is typical only.

| target | specification | 900 MHz (release 1.2) | 1 GHz (release 2.0) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in the recorded and release runs of both levels and revisions | open | slice-19, eco-slice-27, top-24, eco-top-6 |
| clock, slice | 900 MHz or 1 GHz (1.0 ns) at SS | setup WNS base +10.1 ps, ECO +8.7 ps. Hold WNS base +6.6 ps, ECO +6.4 ps (sign-off `slack`). No threshold swap in the ECO | base slice-24 in sign-off timing: setup +0.0 ps at SS on `scan_in`, +4.9 ps inside (`warp_ready`), hold +1.9 ps at FF. ECO revision eco-slice-32 -217.6 ps (open) | slice-19, eco-slice-27, slice-24, eco-slice-32 |
| clock, top | 900 MHz or 1 GHz at SS, clock crossings within 1.111 ns or 1.0 ns | setup WNS +36.6 ps, hold WNS +3.1 ps in both revisions (sign-off `slack`, the ECO top with the ECO slice's views) | open. Trial top-26 over release 1.2's slice views: -107.2 ps of setup on the return inputs after route repair, +1.0 ps of hold | top-24, eco-top-6, top-26 |
| setup reserve, slice | about 25 ps on the paths that the known changes touch, 105 ps on the stage hold since 1.2 | base stage hold +114.8 ps, write-port selects at least +242.7 ps, `alloc_ready` +251.5 ps (own target). The stage hold's margin after the ECO 24.7 ps (`eco_spares.rpt`) | the stage hold as a required arrival (436 and 522 ps), 50 ps through the hold nets, 165 ps into `write_valid_reg`, 25 ps from it. The ECO closes on the placed slice (+1.4 ps, eco-slice-31), not on the routed one (open) | slice-19, eco-slice-27, eco-slice-31 |
| spare fabric, slice | every cell within 20 um of a full group, 1% to 3% of cells | base 36 groups, 590 cells (2.29% of 25,760), worst 17.54 um. ECO 53 spares taken from 22 groups, and over the 14 untaken groups worst 49.38 um with 7,016 cells beyond 20 um (recorded) | open | own target, slice-19, eco-slice-27 |
| spare fabric, top | spine cells within 30 um of a full group, port rows every 60 um, 1% to 4.5% of cells | 55 groups (35 full, 20 small), 660 cells (4.03% of 16,366). Spine worst 26.65 um, port rows worst 28.27 um, 3 channel cells unchecked. No spare taken in the ECO | open | own target, top-24 |
| lookups per kcycle | at least 7,800 (base), recorded with no bound (ECO) | base 8,000, ECO 5,409 (the figure for the review of texture-burst traffic) | 8,000 and 5,409, same RTL and bench | sign-off `bench`, workload test |
| returns per kcycle | at least 3,800 (base), recorded with no bound (ECO) | base 3,951, ECO 2,691 (the figure for the review of texture-burst traffic) | 3,951 and 2,691, same RTL and bench | sign-off `bench`, workload test |
| return pins to `warp_ready` | at most 5 cycles | 4 in both revisions | 4, same RTL and bench | sign-off `bench` of each top |
| intake pins to `warp_ready` | at most 7 cycles | 6 in both revisions | 6, same RTL and bench | sign-off `bench` of each top |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,760 placed and routed (590 spares). In the ECO none added, removed, resized or moved | 27,189 placed and routed (slice-24) | cell_count, slice-19, eco-slice-27 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (top-4), 16,366 placed and routed in both revisions | open | top-4, top-24 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.34% at the start of placement, before the fabric | the same die, 48.34% at the start of placement (slice-24) | slice-19, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | the same die, same floorplan | top-17 and top-24, own floorplan check and sign-off `placement` |
| M6 tracks kept free in the slice | a third | 350 of 1,050 in three full-width bands, no slice metal inside, both revisions | open | own check, slice-19, eco-slice-27 |
| SLVT share | at most 25% | slice 1.47% (378 of 25,760 cells) in both revisions, top 0.99% (162 of 16,366) | slice 2.32% (631 of 27,189 cells, slice-24); top open | own check, slice-19, eco-slice-27, top-24 |
| static IR drop | 1% slice, 2% top, per rail, each macro at 2 mW (900 MHz) or 2.25 mW (1 GHz) | slice 0.48% VDD and 0.32% VSS in both revisions. Top base 0.62% and 0.89%, ECO 0.55% and 0.78% (fed at the parent's strap crossings) | open | slice-19, top-24, eco-slice-27, eco-top-6 |
| coverage | 90% of lines and branches | base 100% and 100% at both levels, seven points excluded. ECO sign-off `coverage` passes at both levels | the same, same RTL and bench | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20 in both revisions. Top 30 of 30, and 18 of 20 (base) or 19 of 20 (ECO) | the same, same RTL and bench | sign-off `mutants`, slice-19, eco-slice-27, top-24, eco-top-6 |
| clock skew and balance | at most 56 ps at 900 MHz (own target, 5% of the period: 55.55 ps), 50 ps at 1 GHz | slice 46.2 ps at SS and 35.8 ps at FF (ECO 46.6 and 35.9 ps). Top 17.0 and 29.4 ps. Top against slice registers 43.8 ps at SS and 54.6 ps at FF (ECO 44.2 and 54.7 ps, top-22 56.4 ps at FF) | slice registers 208.2 to 233.1 ps at SS after the leaf balance (slice-24, placement estimate). Top against slice registers 43.3 ps at SS and FF on trial top-26 (release 1.2's slice views). Open for the 1 GHz top | own check, slice-19, eco-slice-27, top-24, eco-top-6, slice-24, top-26 |
| scan chains | flushed at both levels | every chain of both levels and revisions passed. Slice 900, 900, 900 and 898 flops, spare flops among them. Top 7,200, 7,200, 7,200 and 7,184 through the slices, 3,214 and 55 | open | own check, release 1.2's make |
| four-state after reset | no unknown control output | pass in both revisions: 361 `core_clk` and 161 `hclk` cycles, 16 transfers | pass, same RTL and bench | own check, release 1.2's make |
| flat timing | met across the hierarchy | met at SS and FF in both modes. Setup base +10.1 ps, ECO +8.7 ps. Hold base +2.8 ps, ECO +2.1 ps, and across the slice edge at least 43.9 ps (ECO 43.6 ps) | open | own check, top-24, eco-top-6 |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices, both revisions | open | own check, top-24, eco-top-6 |
| ECO cells | at most 150 added or moved per slice, 0 for the ECO since 1.2 | none added, moved, resized or removed, 53 spares taken, 137 nets rerouted, equivalence proved | open | sign-off `frozen` and `equiv`, eco-slice-27 |

In the bench's model of `warp_ready`, checked in every cycle, a return shows
four cycles after the pins, and a new head with nothing pending six cycles
after its intake.

## Closed and open

Release 1.2 (900 MHz) is closed, with its history and known limits in the
[release notes](doc/release_notes.rst):

- RTL frozen at 197f431 ([RTL freeze](runs/rtl_freeze.rst)), the ECO revision the patch in `eco/`
- SIGNOFF PASS at all four configurations in the recorded and release runs
- every own check passed at both levels and revisions, no pending row left

Release 2.0 (1 GHz) is in progress ([1 GHz grade](runs/grade_1ghz.rst)):

- in: the four 1 GHz sign-off configurations on the grade's locked limits,
  constraints by grade, and the flow, own checks and `make signoff` at
  1.0 ns with all eight configurations
- in: the trial of both levels at 1.0 ns with release 1.2's RTL. No RTL
  change was needed, so `eco/rtl.patch` applies as before
- in: the stage hold's reserve as a required arrival at the hold nets, with
  fast spare groups by `request_mask`, judged by the metal-only ECO on each
  placed base (it closes at +1.4 ps on the placed slice), and net finders
  that stop unless they match exactly one object
- in: the top's clock balance reads SS and FF together (45.3 ps at FF on
  top-24's route, 43.3 ps at SS and FF on the 1 GHz trial top-26's)
- in: the slice routed at 1.0 ns (slice-24), whose sign-off run at 1 GHz
  passed every timing, layout and deck check (setup +0.0 ps, hold +1.9 ps)
  and failed power and IR, whose workload then ran at 1.111 ns (at the
  grade's period since, they pass: 29.79 mW), and record, which has no
  1 GHz row yet
- open: the ECO revision on the routed slice (-217.6 ps at SS, a clone's
  wire detoured over 122 um), the top at 1 GHz over the new slice, whose
  return inputs the trial missed (DR-30), the recorded and release runs of
  all eight configurations, and the hand-off at 1 GHz

## Releases

| release | commit | what it is |
|---|---|---|
| 1.0 | bed7958 | products of one `make signoff` from a clean clone (slice-11, eco-slice-7, top-15, eco-top-2) |
| 1.1 | products of 285578b | the spare fabric at both levels (slice-14, eco-slice-11, top-20, eco-top-4) |
| 1.2 | products of b71ba7e, recorded at f9492c4 | the ECO on the metal and via layers alone (slice-19, eco-slice-27, top-24, eco-top-6) |
| 2.0 | not yet | the 1 GHz grade. The flow builds at 1.0 ns from 22c44a5 on, so each release is rebuilt from its own commit |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/`, `tb/` | SystemVerilog, one module per file, with the macro's simulation model in `rtl/sim/`, and the self-checking testbench of the top with the benches of the scan flush and four-state checks |
| `model/` | Murphi models of the token protocol and the slice pipeline, and the Python reference model |
| `constraints/` | SDC by level, mode and speed grade |
| `flow/` | the OpenROAD and Yosys flow, settings by level and stage |
| `scripts/` | own checks that `signoff` does not make |
| `signoff/` | sign-off configurations of both grades and their locked limits |
| `doc/` | the plan, the interface specification, integration notes, budgets, models, the review table and the release notes |
| `runs/` | the table of runs, a record of each run that decided something, and the releases' sign-off consoles |

## Tools

The installed `signoff` command is the sign-off, and only SIGNOFF PASS counts.
The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, ASAP7 of OpenROAD-flow-scripts at `$FLOW_HOME`, and `rumur` for the models.

## Commands

The test command is `make ci`, which `.ci/run` calls. It took 11 min 36 s on
15 idle cores from a clean checkout of 6bd416e with an empty HOME (10 min
41 s on 285578b at the lowest priority beside the release build's top
routing), and passed on a clean clone of f77942c (`THREADS=4 CI_JOBS=3`
beside a build, untimed). Both runs predate the 1 GHz checks of 22c44a5.

| command | what it does |
|---|---|
| `make ci` | bench, coverage and mutants at both levels, the lock of every configuration, the self-tests of the clock balance's extraction edit and of the net finders, the slice through placement with its placement views, early sign-off at 1 GHz at both levels, and the floorplan check with its failing case |
| `make final views LEVEL=...` | a level from synthesis through clock tree, routing, route repair, fill, extraction and GDS, then its abstract and timing views (SS, FF, TT). The top reads the slice's views |
| `make signoff` | both revisions at both levels from the checkout to GDS, the sign-off runs of all eight configurations, the slices' four beside the tops' build and then the tops' four (`SIGNOFF_FLAGS=--record` or `--release`, `SIGNOFF_SLICE_JOBS` and `SIGNOFF_TOP_JOBS` cores a run), and the own checks of both revisions (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner and the routed database of each level and revision in `build/handoff/` (`REVISIONS=base` or `eco`), with each SDC and each timing model's clock tree paths checked |
| `make scan-flush check LEVEL=...` | a pattern shifted through every chain of the final netlist and compared with the traced chains, and the floorplan and scan targets of the placed level |
| `make four-state flat-timing` | a short Icarus simulation in which no control output may be unknown after reset, and the whole hierarchy timed flat in OpenSTA (every slice copy, SS and FF, both modes) |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split, the spare fabric and, at the slice, the setup reserve, and for the ECO slice the clock budget at FF |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest eco-mapper-selftest` | each own check on its bad input, where it must fail |
| `make finder-selftest` | the finders of the stage hold (`flow/reserve_nets.py`) and of the ECO (`scripts/eco_objects.py`, which lists what the ECO script finds on any database from the stitch on) on slices where the net they look for has a twin or is gone, and the reserve's `write_port_0` pattern on a slice with a second write gate: each must stop on its count (about a minute, from CI's stitched and placed slice) |
| `make eco-rtl eco-synth eco-slice` | the ECO revision's RTL and bench (`eco/rtl.patch`, `eco/tb.patch`) and its synthesis, then the ECO script (`flow/eco.py`) on the finished base slice, building every gate from spares and placing nothing. The result is timed on its own extraction (`flow/eco_timing.tcl`, which writes each taken spare's slack into `eco_spares.rpt`), streamed and given its views in `build/eco/sb_slice/`. `make eco-top` puts the base top's routed layout around it in `build/eco/gyrfalcon_sb/`, and `make eco-image` draws its changed wiring and taken spares |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff eco-top-signoff eco-flat-timing eco-top-scan-flush eco-four-state eco-targets` | the ECO revision's 1 GHz sign-off runs (`signoff/sb_slice.1ghz.eco.toml`, `signoff/gyrfalcon_sb.1ghz.eco.toml`) and own checks, each in its own folder under `build/eco/` |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
