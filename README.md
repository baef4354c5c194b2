# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. It is built in ASAP7 at
900 MHz at SS, in two revisions: the base, and an ECO revision in which
queued clears win the table's write ports ([Interface](doc/interface.rst)).
A 1 GHz grade (release 2.0) is open; `GRADE=.1ghz` builds the products at
1.0 ns.

![routed top, run top-34](runs/gyrfalcon_sb_route.png)

The routed top of the main line (run top-34, `flow/layout_image.py` on its
GDS, M3 to M7). The slices stand in two rows with their ports facing the spine,
which holds the steering, return and status registers, and the scheduler
wires cross the south row on M7.

## Targets and results

The 900 MHz figures are from the main line's recorded runs (slice-26,
eco-slice-36, top-34, eco-top-10) and its own checks, unless the run column
names another run. Release 1.2's figures are in the
[release notes](doc/release_notes.rst). Both grades are timed at SS
(setup) and FF (hold) with 5% OCV and 35 ps and 8 ps of uncertainty, and keep
the [port budgets](doc/budgets.rst), `hclk` at 400 MHz and scan shift at
100 MHz. Figures that involve the macros, or the slice as the top sees it,
are estimates, as the macros' Liberty view is typical only.

| target | specification | 900 MHz (main line) | 1 GHz (release 2.0) | run |
|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS in the recorded runs of `sb_slice`, `sb_slice-eco`, `gyrfalcon_sb` and `gyrfalcon_sb-eco`, and in their release runs (`--release`) | open | slice-26, eco-slice-36, top-34, eco-top-10 |
| clock, slice | 900 MHz or 1 GHz (1.0 ns) at SS | setup WNS base +5.5 ps, ECO +5.9 ps. Hold WNS base +5.8 ps, ECO +5.7 ps (sign-off `slack`). No threshold swap in the ECO | base slice-24 in sign-off timing: setup +0.0 ps at SS on `scan_in`, +4.9 ps inside (`warp_ready`), hold +1.9 ps at FF. ECO revision eco-slice-32 -217.6 ps (open) | slice-26, eco-slice-36, slice-24, eco-slice-32 |
| clock, top | 900 MHz or 1 GHz at SS, clock crossings within 1.111 ns or 1.0 ns | setup WNS base +75.1 ps, ECO +75.1 ps. Hold WNS +5.2 ps in both revisions (a scan input in the counters, at FF) (sign-off `slack`, the ECO top with the ECO slice's views) | open. Trial top-26 over release 1.2's slice views: -107.2 ps of setup on the return inputs after route repair, +1.0 ps of hold | top-34, eco-top-10, top-26 |
| setup reserve, slice | about 25 ps on the paths that the known changes touch, 105 ps on the stage hold since 1.2 | stage hold +8.8 ps at its required arrival (436 and 522 ps), +69.5 ps through the hold nets, write-port selects at least +264.5 ps, `alloc_ready` +104.9 ps, `write_valid` +67.5 ps, its next state +315.5 ps (own target). The ECO closes at +5.9 ps | the stage hold as a required arrival (436 and 522 ps), 50 ps through the hold nets, 165 ps into `write_valid_reg`, 25 ps from it. The ECO closes on the placed slice (+1.4 ps, eco-slice-31), not on the routed one (open) | slice-26, eco-slice-36, eco-slice-31 |
| spare fabric, slice | every cell within 20 um of a full group, 1% to 3% of cells | base 38 groups, 626 cells (2.39% of 26,142), worst 17.54 um. ECO 58 spares taken | open | own target, slice-26, eco-slice-36 |
| spare fabric, top | spine cells within 30 um of a full group, port rows every 60 um, 1% to 4.5% of cells | 55 groups (35 full, 20 small), 660 cells (4.00% of 16,513). Spine worst 26.49 um, port rows worst 28.16 um, 27 channel cells unchecked. No spare taken in the ECO | open | own target, top-34 |
| lookups per kcycle | at least 7,800 (base), recorded with no bound (ECO) | base 8,000, ECO 5,409 (the figure for the review of texture-burst traffic) | 8,000 and 5,409, same RTL and bench | sign-off `bench`, workload test |
| returns per kcycle | at least 3,800 (base), recorded with no bound (ECO) | base 3,951, ECO 2,691 (the figure for the review of texture-burst traffic) | 3,951 and 2,691, same RTL and bench | sign-off `bench`, workload test |
| return pins to `warp_ready` | at most 5 cycles | 4 in both revisions | 4, same RTL and bench | sign-off `bench` of each top |
| intake pins to `warp_ready` | at most 7 cycles | 6 in both revisions | 6, same RTL and bench | sign-off `bench` of each top |
| cells per slice | about 22,000 | 26,142 placed and routed (626 spares). In the ECO none added, removed, resized or moved | 27,189 placed and routed (slice-24) | slice-26, eco-slice-36, slice-24 |
| cells at the top | about 12,000 | 16,513 placed and routed in both revisions | open | top-4, top-34 |
| slice outline | 2:1 at 48%, at most 8,900 um2 | 132.30 x 67.23 um die (8,894.5 um2), 48.34% at the start of placement, before the fabric | the same die, 48.34% at the start of placement (slice-24) | slice-26, own check and sign-off `goals` |
| top outline | 3:1, channels at most 10 um, at most 103,200 um2 | 556.1 x 185.5 um die (103,150 um2), 8.1 um channels | the same die, same floorplan | top-17 and top-34, own floorplan check and sign-off `placement` |
| M6 tracks kept free in the slice | a third | 350 of 1,050 in three full-width bands, no slice metal inside, both revisions | open | own check, slice-26, eco-slice-36 |
| SLVT share | at most 25% | slice 1.05% (275 of 26,142 cells) in both revisions, top 1.82% (300 of 16,513) | slice 2.32% (631 of 27,189 cells, slice-24); top open | own check, slice-26, top-34, slice-24 |
| static IR drop | 1% slice, 2% top, per rail, each macro at 2 mW (900 MHz) or 2.25 mW (1 GHz) | slice 0.47% VDD and 0.32% VSS. ECO slice 0.36% (sign-off). Top base 0.63% and 0.91%, ECO 0.56% and 0.80% (fed at the parent's strap crossings) | open | slice-26, eco-slice-36, top-34, eco-top-10 |
| coverage | 90% of lines and branches | 100% of lines and branches at both levels, seven points excluded, both revisions | the same, same RTL and bench | sign-off, 197f431 and `eco/` |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20 in both revisions. Top 30 of 30 and 18 of 20 (base), 30 of 30 and 19 of 20 (ECO) | the same, same RTL and bench | sign-off `mutants`, slice-26, eco-slice-36, top-34, eco-top-10 |
| clock skew and balance | at most 56 ps at 900 MHz (own target, 5% of the period: 55.55 ps), 50 ps at 1 GHz | slice 50.5 ps at SS and 26.3 ps at FF. Top 17.2 and 24.1 ps. Top against slice registers 42.5 ps at SS and 43.6 ps at FF, ECO 41.8 and 43.2 ps | slice registers 208.2 to 233.1 ps at SS after the leaf balance (slice-24, placement estimate). Top against slice registers 43.3 ps at SS and FF on trial top-26 (release 1.2's slice views). Open for the 1 GHz top | own check, slice-26, top-34, eco-top-10, slice-24, top-26 |
| scan chains | flushed at both levels | every chain of both levels and revisions passed | open | own check, slice-26, eco-slice-36, top-34, eco-top-10 |
| four-state after reset | no unknown control output | pass in both revisions: 361 `core_clk` and 161 `hclk` cycles, 16 transfers | pass, same RTL and bench | own check |
| flat timing | met across the hierarchy | met at SS and FF in both modes. Hold base +5.2 ps, ECO +5.2 ps, and across the slice edge at least 30.0 ps (ECO 30.2 ps) | open | own check, top-34, eco-top-10 |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices, both revisions | open | own check, top-34, eco-top-10 |
| ECO cells | at most 150 added or moved per slice, 0 for the ECO since 1.2 | none added, moved, resized or removed, 58 spares taken, 156 nets rerouted, equivalence proved | open | sign-off `frozen` and `equiv`, eco-slice-36 |

In the bench's model of `warp_ready`, checked in every cycle, a return shows
four cycles after the pins, and a new head with nothing pending six cycles
after its intake.

## Closed and open

The main line is built at 900 MHz. Its products (runs slice-26,
eco-slice-36, top-34 and eco-top-10,
[register block mend](runs/register_mend.rst))
hold the mended counters and AHB-Lite slave at the top: the held set
changes only while held accesses get ERROR, a snapshot write's control bits
act only when it completes with OKAY, and the two control bits cross as one
pair. The top balances its clock again after route repair and ends with a
hold ECO on its own extraction. Closed:

- SIGNOFF PASS in the recorded and the release runs (`--release`) of
  `sb_slice`, `sb_slice-eco`, `gyrfalcon_sb` and `gyrfalcon_sb-eco`
- every own check of both revisions at both levels: targets, scan flush,
  four-state and flat timing
- the hand-off views of both revisions (`make handoff` at 37ba607, every
  SDC and timing model check passed), with the
  [integration notes](doc/integration.rst) taken from them

Open:

- nothing in the 900 MHz products. The stage keys carry the thread count (`THREADS`,
  8 by default), so a make at another count builds the stages again and
  gives other products than the signed-off ones: `make eco-top THREADS=6`
  built the ECO slice again (eco-slice-35, a trial only)
- two one-line faults of `sb_counters` pass every run of the bench: the
  intake-stall and rule-error event registers kept through a core reset.
  They are listed misses in the [test plan](doc/test_plan.rst) (Faults in
  the RTL), which CI runs as such
- the recorded and release runs above were made with the bench of 37ba607,
  before the case of return errors up to the core reset. With the new
  bench, sign-off `bench`, `coverage` and `mutants` passed on the RTL of
  both revisions at both levels (`gyrfalcon_sb` and both ECO configurations
  at f494319, `sb_slice` in CI at 6dae8fe; mutants as in the table); its `gatesim` on the
  synthesized and final netlists has not been run, as that needs the built
  products

Release 1.2 (900 MHz) is closed, with its history and known limits in the
[release notes](doc/release_notes.rst). It is rebuilt from its own commit.

Release 2.0 (1 GHz) is in progress ([1 GHz grade](runs/grade_1ghz.rst)),
and `GRADE=.1ghz` builds its products:

- in: the four 1 GHz sign-off configurations on the grade's locked limits,
  constraints by grade, and the flow, own checks and `make signoff` at
  1.0 ns with all eight configurations
- in: the trial of both levels at 1.0 ns, the stage hold's reserve as a
  required arrival at the hold nets with fast spare groups by
  `request_mask`, net finders that stop unless they match exactly one
  object, and the top's clock balance read at SS and FF together
- in: the slice routed at 1.0 ns (slice-24), whose sign-off run at 1 GHz
  passed every timing, layout and deck check (setup +0.0 ps, hold +1.9 ps)
- open: the ECO revision on the routed 1 GHz slice (-217.6 ps at SS in
  eco-slice-32, before the two-pass route repair), the top at 1 GHz over
  the new slice, whose return inputs the trial missed (DR-30), the recorded
  and release runs of all eight configurations, and the hand-off at 1 GHz

## Releases

| release | commit | what it is |
|---|---|---|
| 1.0 | bed7958 | products of one `make signoff` from a clean clone (slice-11, eco-slice-7, top-15, eco-top-2) |
| 1.1 | products of 285578b | the spare fabric at both levels (slice-14, eco-slice-11, top-20, eco-top-4) |
| 1.2 | products of b71ba7e, recorded at f9492c4 | the ECO on the metal and via layers alone (slice-19, eco-slice-27, top-24, eco-top-6) |
| 2.0 | not yet | the 1 GHz grade (`GRADE=.1ghz`). Each release is rebuilt from its own commit |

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

The test command is `make ci`, which `.ci/run` calls. It took 16 min 35 s
from a clean clone of 6dae8fe with an empty HOME, on idle cores.

| command | what it does |
|---|---|
| `make ci` | bench, coverage and mutants at both levels, the lock of every configuration, the bench on the one-line RTL faults of `tests/cases/bench_faults.json`, with its listed misses (`make bench-fault-selftest`), the self-tests of the clock balance's extraction edit and of the net finders, the slice through placement with its placement views, early sign-off at the built grade at both levels, and the floorplan check with its failing case |
| `make final views LEVEL=...` | a level from synthesis through clock tree, routing, route repair, fill, extraction and GDS, then its abstract and timing views (SS, FF, TT). The top reads the slice's views |
| `make signoff` | both revisions at both levels from the checkout to GDS, the sign-off runs of the built grade's four configurations (all eight with `GRADE=.1ghz`), the slices' beside the tops' build and then the tops' (`SIGNOFF_FLAGS=--record` or `--release`, `SIGNOFF_SLICE_JOBS` and `SIGNOFF_TOP_JOBS` cores a run), and the own checks of both revisions (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode and corner and the routed database of each level and revision in `build/handoff/` (`REVISIONS=base` or `eco`), with each SDC and each timing model's clock tree paths checked |
| `make scan-flush check LEVEL=...` | a pattern shifted through every chain of the final netlist and compared with the traced chains, and the floorplan and scan targets of the placed level |
| `make four-state flat-timing` | a short Icarus simulation in which no control output may be unknown after reset, and the whole hierarchy timed flat in OpenSTA (every slice copy, SS and FF, both modes) |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split, the spare fabric and, at the slice, the setup reserve, and for the ECO slice the clock budget at FF |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest handoff-selftest eco-mapper-selftest` | each own check on its bad input, where it must fail |
| `make bench-fault-selftest` | the top's bench built by Verilator on a copy of the RTL with one line changed, for each fault of `tests/cases/bench_faults.json`: the named run must fail with the named message, and a listed miss must pass every run (about a minute a fault) |
| `make finder-selftest` | the finders of the stage hold (`flow/reserve_nets.py`) and of the ECO (`scripts/eco_objects.py`, which lists what the ECO script finds on any database from the stitch on) on slices where the net they look for has a twin or is gone, and the reserve's `write_port_0` pattern on a slice with a second write gate: each must stop on its count (about a minute, from CI's stitched and placed slice) |
| `make eco-rtl eco-synth eco-slice` | the ECO revision's RTL and bench (`eco/rtl.patch`, `eco/tb.patch`) and its synthesis, then the ECO script (`flow/eco.py`) on the finished base slice, building every gate from spares and placing nothing. The result is timed on its own extraction (`flow/eco_timing.tcl`, which writes each taken spare's slack into `eco_spares.rpt`), streamed and given its views in `build/eco/sb_slice/`. `make eco-top` puts the base top's routed layout around it in `build/eco/gyrfalcon_sb/`, and `make eco-image` draws its changed wiring and taken spares |
| `make eco-scan-flush eco-equiv eco-frozen eco-signoff eco-top-signoff eco-flat-timing eco-top-scan-flush eco-four-state eco-targets` | the ECO revision's sign-off runs at the built grade (`signoff/sb_slice.eco.toml`, `signoff/gyrfalcon_sb.eco.toml`) and own checks, each in its own folder under `build/eco/` |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
