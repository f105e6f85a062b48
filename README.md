# amorgos-mvpp

mvpp is the motion-vector post-processor of an 8K frame-rate converter. It
cleans the motion estimator's forward and backward vector fields on a 4x4-pixel
block grid with a cost-weighted vector median and an edge-preserving smoothing
filter, checks each forward vector against the smoothed backward field, and
hands vector, cost and a 2-bit confidence class to the interpolator at one
vector per cycle of a 1.188 GHz clock. It is a flat ASAP7 block with fourteen
SRAM macros and one externally switched power domain, implemented with
OpenROAD-flow-scripts.

![Routed layout of mvpp](runs/routed_layout.png)

The picture shows the signal wiring of run 36 on M2 to M7: the input-row
memory pairs in the west, the median-row pairs in the middle, the fenced
switched region with its six coarse-row memories in the north-east, and the
median, smoothing and egress logic in the bands between them.

## Status

Version 1.5 (tag `v1.5`) is the signed-off release. Its figures come from run 36, a clean
checkout of 91a9b67 (RTL fb4674d, frozen) built with an empty build folder
by `make signoff SIGNOFF_ARGS=--record` (GDS after 172 minutes on eight
cores, the sign-off run after 54 more). The sign-off run gave SIGNOFF PASS.
Every own check passed but the power-cycle proof, whose reference bench
could not be built after the testbench change of fb4674d; corrected in
3513761, it passed on the same database. The release run on the same
database (`signoff run --release`) also gave SIGNOFF PASS, 29 checks.
Version 1.5 carries the tag `v1.5`. `signoff/pending` holds no row. The history of runs
and releases is in `runs/index.rst`.

Paths to and from the fourteen SRAMs are timed on their typical-only views,
scaled by the kit's corner ratios (constraints description, Derates), so
their slacks below are estimates.

## Targets and results

Figures are those of run 36 (flow 91a9b67, RTL fb4674d) on its final
database, from its sign-off run and the own checks of its `make signoff`.

| target | specification | measured | source |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup WNS +5.5 ps in func_on, func_off and scan_capture, +530.4 ps in scan_shift (worst `u_ml_fwd/above2_select[1]` to `u_smooth/g_magnitude[6].other_x[8]`, in `runs/run36_worst_paths.txt`); paths from an SRAM at least +110.0 ps, into an SRAM +364.2 ps, both estimates | sign-off, `make macro-slack` |
| hold | 8 ps uncertainty, fast corner | WNS +3.3 ps at FF in every mode (`scan_in[5]` to `u_smooth/u_divider.g_divisor[18].held[4]`); paths from an SRAM at least +81.7 ps, into an SRAM +4.5 ps, both estimates | sign-off, `make macro-slack` |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | sign-off bench |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run | sign-off bench |
| size | planned at the frozen RTL's count (specification, Planned size), at most 100,000 | 76,076 cells at synthesis; 84,415 standard cells in the final database besides taps and fill | sign-off, `scripts/check_vt_share.tcl` |
| outline | die area 51,380 to 51,904 um2 | core 224.532 x 222.480 um, die 228.852 x 226.800 um (51,904 um2), goal passed | sign-off |
| utilization | 53% of the area free of macros, every zone at or below 65% | 53.3%; zones 54.5%, 54.0%, 59.4% and 37.2% (region) | `scripts/check_utilization.tcl` |
| Vt mix | SLVT at most 25% of cells | 2.6% (LVT 26,997, RVT 55,225, SLVT 2,193), every SLVT cell on the clock network | `scripts/check_vt_share.tcl` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal shape above M7 | sign-off |
| routing | clean | detailed route at 0 violations; the routed ECO's routes left 0, so the routing cleanup stage had nothing to do; the sign-off's routing check (6 of 6) and DRC pass | flow, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 106 of 529 windows; LVS traces metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off |
| data slew | 0.32 ns at SS | no pin over the limit (worst 0.286 ns) | sign-off |
| clock slew | 60 ps at TT on clock pins | worst 57.4 ps (`u_median/candidate_s3[80]`), 2.6 ps under the limit | sign-off |
| clock tree | built from a plan, skew and insertion within the specification's budgets (50.5 ps and 336.7 ps at SS) | built from a plan (`flow/clock_plan.tcl`) with the clock gates cloned at the leaves; register arrival 262.2 to 292.8 ps at SS: skew 30.6 ps and insertion 292.8 ps, both met; every SRAM 25.4 to 65.9 ps ahead of the registers' mean at SS and 9.8 to 44.2 ps at FF, within the script's 0 to 100 ps | `scripts/check_clock_tree.tcl` on the sign-off's parasitics |
| scan | full scan, eight chains | 13,303 scan flops on eight chains, each shifted in simulation of the final netlist, test protocol asserted | `scripts/scan_shift.py` |
| testbench | self-checking against the model | 16 of 16 items (twelve runs) on the RTL and 24 of 24 in the gate-level simulation of the synthesised and final netlists | sign-off |
| mutants | the sign-off command's bars | 29 of 30 caught, 19 of 20 control mutants | sign-off |
| coverage | 90% of lines and branches | 100% of lines, 99.0% of branches | sign-off |
| IR drop | at most 2.4% static | VDD 1.76%, VDD_SW 1.61%, VSS 2.24% (at a level-2 clock buffer east of the middle pairs, 198.6, 85.9 um); SRAM power taken from their views, so an estimate | sign-off |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | passes on the final netlist: nothing unknown past the clamps, every output as the model gives it | `scripts/power_cycle.py` |
| power | reported; release 1.4 below 171.4 mW, of which clock below 19.4 mW | 169.7 mW on the workload, of which clock 18.6 mW (2,193 clock cells, 430.8 um2) and SRAMs 106.7 mW from their views | sign-off, `scripts/check_vt_share.tcl` |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 27 checks (lock not applicable in the build's clone, which has no locked limits beside it); the record of the main figures was written (`--record`), not compared | sign-off |
| release | `signoff run --release` | SIGNOFF PASS, 29 checks, the lock and the record of the main figures among them (18 of 18), 53.3 minutes on 7 threads (tag `v1.5`) | release run |

## Closed and open

Closed: the specification, interface, design review, reference model, the
frozen RTL (fb4674d, with both reset faults of release 1.4 mended) and its
testbench of twelve runs, mutants and coverage; the constraints of all four
modes with the test protocol of `scan_en` and `scan_mode` asserted in the
scan simulation, and the SRAM derates taken from the kit's corner ratios;
the locked outline; the whole sign-off of run 36 (setup and hold in all
four modes, data and clock slew, routing, DRC, LVS, static drop on every
supply, the RTL comparison, equivalence, crossings, the gate-level bench
and every goal); the router's own count, 0 after the routed ECO; scan shift
of the final netlist, region supply, SLVT and zone checks, the clock tree's
skew and insertion budgets and the SRAMs' clock bound, the four-state reset
check and the power-cycle proof (at 3513761) on run 36's final database;
the hand-off views of run 36, each checked.

Open, as weaknesses rather than failed checks:

- every slack of a path to or from an SRAM, and the SRAMs' share of power
  and IR drop, rests on their typical-only views, scaled by the kit's corner
  ratios (constraints description, Derates); those figures are estimates.
- the routed ECO stops after `ECO_ROUNDS` (2) rounds even when hold is still
  under its 5 ps margin on the flow's extraction: run 36 ended at +4.2 ps
  there, and its sign-off run read +3.3 ps.
- the routed balance of run 36 added 481 pads (run 35: 48), which raised the
  clock power to 18.6 mW and left the worst clock slew at 57.4 ps, 2.6 ps
  under its limit.
- the flow has no step that finds or repairs a V1 corner-to-corner spacing
  marker (V1.S.2), which the router's rules do not hold; run 29's sign-off
  run had one, runs 27, 30, 33, 35 and 36 none.
- the fill step takes fill and decap cells in every flavour, so SLVT fill
  and decap cells add leakage that the power figure includes. The fill cell
  list was not changed.
- the sign-off run covers DRC on 106 of the die's 529 windows; the release
  run's cover is in its record.
- the hand-off checks were not run on damaged copies of run 36's views
  (they were on run 35's), the power-cycle proof's bad input was not run
  again after 3513761, and the func_off SDC was not read on `mvpp.v` again.
- one mutant survives in each set (29 of 30 and 19 of 20), the region's
  scan clamp held open and a coarse SRAM's read enable held at 1; neither
  changes an output of the RTL (verification plan, Mutants).

## Hand-off

`make handoff` builds every view from the final database into
`build/handoff/` without running a flow stage (integration notes, section
Views): the GDS, the abstract LEF with VDD, VDD_SW and VSS on M9, Liberty for
func_on, func_off, scan_shift and scan_capture at SS and FF, the final
netlist with and without supply pins, SPEF at both corners, the SDC of each
mode and the UPF (`flow/mvpp.upf`). Each model is written in an OpenROAD
session of its own, one mode at one corner. `doc/integration.rst` describes
the block for chip integration with run 36's figures, and `runs/handoff.rst`
records the views' checks on runs 21, 22, 24, 27, 33, 35 and 36.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform in it. `.ci/run`
installs what a fresh machine lacks.

## Test

`make test` is the test command. It runs the sign-off command's lock, design,
bench, coverage and mutants checks, so every run of the testbench that `design.json`
lists is simulated on the RTL and on 50 mutants of it, and then the four-state
reset check of the RTL in Icarus Verilog (`scripts/reset_xcheck.py`). The
command's verdict is SIGNOFF PARTIAL when its checks pass.

`make ci` runs everything that CI runs, and `.ci/run` installs the packages that
it needs and then calls `make test` and `make ci-flow` side by side, the first
on cores 8 and up where the machine has them. The second target takes
the flow through placement and fails on an unconstrained endpoint, a constraint
that matches nothing, an illegal placement or macro, or a supply pin off its
grid, and holds the placed design to the floorplan and scan targets.

On this machine (15 cores) CI took 30 minutes from a clean clone of 9b1774c
with an empty HOME, with `FLOW_CPUS=8-14 TEST_CPUS=8-14` beside run 36's
placement and tree step (13 minutes from a clean clone of tag `v1.4` on a
quieter machine).

| target | what it runs | results |
|---|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants`, then the four-state reset check | `build/signoff/test`, `build/own_checks/reset` |
| `make scan-shift` | the scan shift simulation through all eight chains of the placed database | `build/own_checks/scan` |
| `make early` | `signoff run --early` on the placed database, every mode | `build/signoff/early` |
| `make placed` | `signoff run --only placement,macros,grid` on the placed database | `build/signoff/placed` |
| `make flow-check` | the flow's own checks of the placed database (`scripts/check_*.tcl`): floorplan, scan chains, region supply | printed |
| `make ci` | `make test`, then `make ci-flow`: the flow through placement, `early`, `placed`, `flow-check` and `scan-shift` | |
| `make signoff` | every flow stage to GDS, `signoff run` on the final database, then `make signoff-own-checks` | `build/signoff/mvpp-final`, `build/own_checks` |
| `make signoff-own-checks` | `own-checks`, `reset-xcheck` and `power-cycle` with `make -k`, so that each runs when another fails | `build/own_checks` |
| `make flow-route-clean` | the routing cleanup stage on the routed, filled database: each net that the ECO step's last route left in violation is routed again from a new global route (`flow/route_clean.tcl`); part of `make flow-final` | `5_4_route_clean.odb`, copied to `5_route.odb` |
| `make own-checks` | utilization by zone, SLVT share, region supply, clock tree, its skew and insertion budgets and SRAM clock arrival, scan shift of the final database | printed, `build/own_checks` |
| `make power-cycle` | the four-state power-cycle simulation of the final netlist | `build/own_checks/power_cycle` |
| `make own-checks-bad-layouts` | the layout checks on generated bad databases, where each must fail | `build/own_checks/bad_layouts` |
| `make handoff` | the hand-off views of the final database, each checked once: GDS, abstract LEF, Liberty for each mode at SS and FF, netlists with and without supply pins, SPEF at both corners, SDC of each mode, UPF | `build/handoff` |
| `make handoff-bad-inputs` | the hand-off checks on generated bad views, where each must fail | printed |
| `make drop-map` | the static drop of one supply net (`DROP_NET`) by cell pin and layer on the final database, with the flow's solver and the sign-off run's instance powers | `build/drop` |
| `make clock-cells` | the clock cells of a database by kind (balance pads, tree buffers, clock gates and their clones, SRAM clock cells) and master, with their area (`CLOCK_CELLS_LAYOUT`, default `6_final`), a design aid | printed |
| `make macro-slack` | the least setup and hold slack of the paths to and from the SRAMs at each corner, with the sign-off run's parasitics when they exist (`MACRO_SLACK_LAYOUT`, default `6_final`), a design aid | the flow's log `macro_slack_LAYOUT.log` |
| `make clock-paths` | where vclk's register arrivals build up, cell by cell, with the balance pads taken out (`CLOCK_PATHS_LAYOUT`, default `6_final`; `CLOCK_PARASITICS=global_route` for `5_1_grt`), a design aid | the flow's log `clock_paths_LAYOUT.log` |

The flow runs on the cores in `FLOW_CPUS` (0-7 by default) with
`FLOW_THREADS` threads (8), and the route and finish stages on `ROUTE_CPUS`
(0-13) with the detailed router on `ROUTE_THREADS` threads (14). A run
repeats exactly only at the same thread counts. Open items, the testbench's included, stand in `signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `mvpp` |
| `model/` | bit-exact reference model in SystemVerilog |
| `tb/` | self-checking testbench and own macro models |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's stage hooks |
| `scripts/` | the project's own checks (floorplan, region supply, clock tree, scan shift, four-state reset, cell count) and design aids (static drop map by layer, grid transfer, strap track share) |
| `tests/` | generated bad inputs on which the project's own checks must fail |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, constraints, verification and design review |
| `runs/` | table of runs, run records, layout and density pictures |
