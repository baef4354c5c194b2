# gyrfalcon-sb

gyrfalcon-sb is the long-latency register dependency tracker of a GPU
streaming multiprocessor. Eight slices, each with a token table in four
64x64 register-file macros and a 16-row wake matrix, track which warps wait
on outstanding loads and texture requests. The top steers instructions and
returns to the slices, assembles the 64-bit ready vector and holds the
AHB-Lite status registers and stall counters. The design is built in ASAP7
and closed at 900 MHz at the SS corner.

![routed top, run top-9](runs/gyrfalcon_sb_route.png)

The routed top (run top-9, commit 32ee267), drawn in metal layers M3 to M7.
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
| clock, slice | 900 MHz at SS | setup WNS +7.3 ps, hold WNS +5.0 ps, after extraction (sign-off `slack`) | slice-8, ee38f61 |
| clock, top | 900 MHz at SS | setup WNS -9.8 ps at SS on 2 of 7,112 endpoints, hold WNS -17.6 ps at FF on 2 endpoints, after extraction (sign-off `slack`) | top-9, 32ee267 |
| lookups per kcycle | at least 7,800 | 8,000 | bench `test=workload`, 197f431 |
| returns per kcycle | at least 3,800 | 3,951 | bench `test=workload`, 197f431 |
| return pins to `warp_ready` | at most 5 cycles | 4 | bench, every run |
| intake pins to `warp_ready` | at most 7 cycles | 6 | bench, every run |
| cells per slice | about 22,000 | 21,896 synthesized without buffers, 25,305 placed and routed | cell_count, slice-8 |
| cells at the top | about 12,000 | 10,990 synthesized without buffers (cell_count, top-4), 16,141 placed and routed (own SLVT count) | top-4, top-9 |
| slice outline | 2:1 at 48% | 130.14 x 65.07 um core, 48.3% at the start of placement | slice-8, own check |
| top outline | 3:1, channels at most 10 um | 556.1 x 185.5 um die, 8.1 um channels | top-9, own floorplan check |
| M6 tracks kept free in the slice | a third | 350 of 1,050, in three full-width bands, no slice metal inside | slice-8, own check |
| top's M6 over the slices | inside the reserved bands | no top shape outside the bands of the eight slices | top-9, own check |
| SLVT share | at most 25% | slice 1.04% (263 of 25,305 cells), top 0.66% (107 of 16,141 cells) | slice-8, top-9, own check |
| static IR drop | 1% slice, 2% top, per rail | slice 0.43% VDD and 0.35% VSS, top 0.62% VDD and 0.88% VSS (sign-off `ir`, fed at the parent's strap crossings) | slice-8, top-9 |
| coverage | 90% of lines and branches | 100% and 100% at both levels, seven points excluded | sign-off `coverage`, 197f431 |
| bench mutants | 26 of 30, 14 of 20 | slice 29 of 30 and 20 of 20, top 30 of 30 and 18 of 20 | sign-off `mutants`, 197f431 |
| scan chains | flushed at both levels | slice: 4 chains of 880 to 882 flops; top: 6 chains, 4 of them through the slices (7,040 to 7,056 flops) and one for each clock (3,146 and 53 flops), on the final netlists | own check, slice-8, top-9 |
| clock skew | at most 56 ps (own target) | slice 67.6 ps at SS and 31.4 ps at FF; top 66.6 ps at SS and 39.5 ps at FF; top against slice registers 141.3 ps at SS | own check, slice-8, top-9 |
| flat timing | met across the hierarchy | across the slice edge every worst slack is positive (hold 9.7 ps at FF from slice to top); inside the top, hold misses by 17.6 ps at FF and setup by 1.7 ps at SS | own check, top-9 |
| four-state after reset | no unknown control output | none unknown in 361 `core_clk` cycles | own check, 197f431 |
| sign-off | SIGNOFF PASS | slice: SIGNOFF PASS (all 27 checks). Top: SIGNOFF FAIL, 25 checks pass, `slack`, `clocks` and `electrical` are open on pending rows, and `drc` fails on 2,744 markers of one rule inside the slices' register-file footprints (now a pending row too) | slice-8, top-9 |

## Status

RTL is frozen at 197f431 (see `runs/rtl_freeze.rst`). Both levels have been
taken through every stage to GDS and a whole `signoff run`. The slice's run
ends in SIGNOFF PASS. The top's run ends in SIGNOFF FAIL on one DRC rule, with
its timing misses on the pending list (see below and
`runs/signoff_gyrfalcon_sb.txt`). Nothing is signed off as a whole, because
the top is not.

Closed: the specification, the Murphi models and the reference model, the
RTL of both levels with `TOKENS` = 80, the self-checking testbench (12 runs)
with 100% line and branch coverage and mutants at both levels, the
constraints of both modes, the flow from synthesis through clock tree,
routing, route repair, fill, extraction and GDS at both levels, with block
views written from the routed slice, and the own checks (scan flush,
four-state, flat timing, floorplan and targets), each seen to fail on its bad
input. The scan flush, the targets and the flat timing have run on the final
databases of both levels. `make handoff` has written the base revision's views
from copies of the slice-8 and top-9 products, with every resolved SDC read
back and checked against the signed-off constraints.

Open:

- The top misses setup by 9.8 ps and hold by 17.6 ps on a few input paths,
  slew by 70 ps on one net and clock slew at TT by 4.5 ps on 10 return
  registers (see `signoff/pending` and `runs/top_route.rst`). Run top-9
  skipped the repair on the routed database. That repair now routes clean at
  the top as well (`runs/top_route_repair.rst`), but the final top has not
  been rebuilt with it.
- The top's `drc` check finds 2,744 markers of rule M4.W.3 (M4 vertical
  width an even multiple of its minimum) in the windows it sampled. Each is
  an edge of a slice grid via's M4 pad on a register file's supply pin. The
  slice cell in the top's GDS matches the slice's own GDS, but `signoff`
  draws the register file's LEF pins only at the level that places it, so
  at the top the pads reach the deck without the pin metal they join (see
  `runs/drc_m4w3.rst`). The row is pending as a fault of the command, the
  own target `macro_m4` stands in, and the next whole top run can end no
  better than SIGNOFF OPEN.
- Own targets that miss: clock skew at SS at both levels (67.6 ps and
  66.6 ps against 56 ps), and the balance of the top's registers against the
  slices' (141.3 ps at SS, 86.7 ps at FF), which the slice's own spread
  dominates.
- The ECO revision has its specification, models and RTL patch
  (`runs/eco_rtl.rst`), and the base bench fails on it where the ECO changes
  `alloc_ready` and the report delay on purpose. Its bench, layout and
  sign-off are not started.
- Icarus 13 cannot compile 12 lines of the RTL (a variable index on the outer
  dimension of a packed array followed by a select), so the four-state check
  simulates, in Icarus, the RTL as Yosys elaborates it (`read_slang` and
  `proc`, no optimization).
- Mutants that no input at the pins can reach survive: the allocation hold
  that the base keeps for the ECO, and a follows record whose warp empties
  first; one at the top needs 2^32 counted events.
- The top's timing models give `core_clk` a clock tree path of 338.5 to
  375.2 ps at SS, about 210 ps short of the mean arrival of 567.7 ps that
  the port budgets count from (top-9). A parent must balance to the mean
  arrival (see `doc/integration.rst`, Clocks).
- The top reads the slice through an abstract without M6 obstructions and
  lays them over each slice itself (see `doc/plan.rst`). A parent that places
  the top reads the top's own abstract, which `make views` writes with the
  tool's obstructions; it has not been tried in a parent.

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

The test command is `make ci`, which `.ci/run` calls. It took 13 min 9 s on
15 cores from a clean checkout of d543f46 with an empty HOME, beside a flow
run of the top.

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
| `make model` | the Murphi models and the reference model's self-test (not in CI) |
