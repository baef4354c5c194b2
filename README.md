# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. The design is built in ASAP7
and closed at 900 MHz at the SS corner.

![routed slice, run slice-7](runs/sb_slice_route.png)

The routed slice (run slice-7, commit b83e7a2), drawn in its metal layers M3
to M7. The four register-file macros stand along the north edge with their
bank logic in front of their pins, and the lookup logic and the wake matrix
fill the south half, where the ports are.

## Targets and results

Figures are from the runs named. Timing is at SS (setup) and FF (hold) with
5% derates and 35 ps and 8 ps of uncertainty. Every figure that involves the
register-file macros is an estimate, because their Liberty view is typical
only.

| target | specification | measured | run, commit |
|---|---|---|---|
| clock, slice | 900 MHz at SS | setup WNS +7.3 ps, hold WNS +5.0 ps, after extraction (sign-off `slack`) | slice-7, b83e7a2 |
| clock, top | 900 MHz at SS | not routed: after the clock tree and its repair, setup WNS +31.4 ps at SS and hold WNS -74.9 ps at FF (estimated, hold not repaired) | top-8, bb6354b |
| lookups per kcycle | at least 7,800 | 8,000 | bench `test=workload`, 197f431 |
| returns per kcycle | at least 3,800 | 3,951 | bench `test=workload`, 197f431 |
| return pins to `warp_ready` | at most 5 cycles | 4 | bench, every run |
| intake pins to `warp_ready` | at most 7 cycles | 6 | bench, every run |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,305 placed and routed | cell_count, slice-7 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers, 11,707 placed | top-4, 6c6c365 |
| slice outline | 2:1 at 48% | 130.14 x 65.07 um core, 48.3% at the start of placement | slice-7, own check |
| top outline | 3:1, channels at most 10 um | 556.1 x 185.5 um die, 8.1 um channels | top-4, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | slice-7, own check |
| SLVT share | at most 25% | slice 1.04% (263 of 25,305 cells), top 0.7% placed | slice-7, own check |
| static IR drop | 1% slice, 2% top, per rail | slice 0.43% VDD and 0.35% VSS (sign-off `ir`), top 1.32% VDD and 1.92% VSS placed (flow's estimate) | slice-7, top-4 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage`, 197f431 |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants`, 197f431 |
| scan chains | flushed at both levels | slice 4 chains of 880 to 882 flops on the final netlist; the top's six chains only on a placed top of the trial netlist, none on a final one | own check, slice-7 |
| clock skew, slice | at most 56 ps (own target) | 67.6 ps at SS, 31.4 ps at FF, extracted | slice-7, own check |
| four-state after reset | no unknown control output | none unknown in 361 `core_clk` cycles | own check, 197f431 |
| sign-off | SIGNOFF PASS | not reached: at the slice the whole run passes 26 checks and `electrical` fails only on two stale pending rows, and passes 13 of 13 on its own once they are removed; the top is not routed, so it has no whole run | slice-7 |

## Status

RTL is frozen at 197f431 (see `runs/rtl_freeze.rst`). The slice has been
taken through every stage to GDS and a whole `signoff run`, in which every
check of the command passed but for two pending rows left from an earlier
miss; its one own miss (clock skew at SS) stands in `signoff/pending`. The top has been
taken through its clock tree, but not yet routed. Nothing is signed off.

Closed: the specification, the Murphi models and the reference model, the
RTL of both levels with `TOKENS` = 80, the self-checking testbench (12 runs)
with 100% line and branch coverage and mutants at both levels, the
constraints of both modes, the flow from synthesis through clock tree,
routing, route repair, fill, extraction and GDS (run to the end at the
slice), with block views written from the routed slice, and the own checks
(scan flush, four-state, flat timing, floorplan and targets), each seen to
fail on its bad input.

Open:

- The slice has no single whole run that ends in SIGNOFF PASS yet: run
  slice-7 cleared the slew miss of slice-6, and its `electrical` check then
  failed only on the two pending rows of that miss, which were removed
  afterwards (see `runs/slice_first_route.rst`).
- The top is not routed (see `runs/top_first_route.rst`). Its clock tree
  leaves the steering registers up to 80 ps after the mean arrival at FF,
  so hold repair is off there, and global routing stops on pin access to
  `alloc_ready` of slices 0 and 4, whose cause is not found yet. Sign-off,
  flat timing, the scan flush and the own targets have not run on a final
  top database.
- The ECO revision is not started.
- Own target that misses: the slice's clock skew at SS, 67.6 ps against
  56 ps, from the gated registers and macros that see the edge last.
- Icarus 13 cannot compile 12 lines of the RTL (a variable index on the outer
  dimension of a packed array followed by a select), so the four-state check
  simulates, in Icarus, the RTL as Yosys elaborates it (`read_slang` and
  `proc`, no optimization).
- Mutants that no input at the pins can reach survive: the allocation hold
  that the base keeps for the ECO, and a follows record whose warp empties
  first; one at the top needs 2^32 counted events.
- The hand-off SDC sources the `signoff` command's `sdc.tcl` for the mean
  clock arrival of the port budgets, so an integrator needs that file or the
  numbers it gives.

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

The test command is `make ci`, which `.ci/run` calls. It took 12 min 48 s on
15 cores from a clean checkout of 4bc5ea7 with an empty HOME.

| command | what it does |
|---|---|
| `make ci` | the test command: bench, coverage and mutants at both levels, the slice through placement with its placement views, early sign-off at both levels, and the floorplan check with its failing case |
| `make final LEVEL=sb_slice` | the slice from synthesis through clock tree, routing, route repair, fill, extraction and GDS |
| `make views LEVEL=sb_slice` | the slice's abstract and timing views (SS, FF, TT) for the top, from the final database |
| `make final LEVEL=gyrfalcon_sb` | the top, with the slice's views |
| `make signoff` | both levels from the checkout to GDS, `signoff run` at each, and the own checks below (hours) |
| `make handoff` | GDS, LEF, Liberty per corner, netlist, SPEF and SDC of each level in `build/handoff/` |
| `make scan-flush LEVEL=...` | shifts a pattern through every chain of the final netlist and compares it with the traced chains |
| `make four-state` | a short Icarus simulation in which no control output may be unknown after reset |
| `make flat-timing` | the whole hierarchy timed flat in OpenSTA, every slice copy, SS and FF, both modes |
| `make targets LEVEL=...` | utilization, SLVT share, clock skew and insertion, M6 reservation, IR split and ECO spares |
| `make check LEVEL=...` | the floorplan and scan targets of the placed level |
| `make scan-selftest four-state-selftest flat-timing-selftest targets-selftest check-top-selftest` | each own check on its bad input, where it must fail |
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
