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

The picture shows the signal wiring of run 27 on M2 to M7: the input-row
memory pairs in the west, the median-row pairs in the middle, the fenced
switched region with its six coarse-row memories in the north-east, and the
median, smoothing and egress logic in the bands between them.

## Status

The signed-off release is still version 1.3 (tag `v1.3`): run 27, run 24's
database (built by the flow of c5577b5) through the routing cleanup stage,
SIGNOFF PASS in its whole sign-off run and its release run, with one open
item, the clock tree's insertion budget (384.2 ps against 336.7 ps at SS).
The figures below are run 27's. Version 1.4 is not released yet. The flow
on main clones the clock gates at the leaves (ICGx5), splits the taps by
load (BUFx12), takes the clock cells at SLVT and balances to within 12 ps
of the latest leaf (`runs/clock_gate_leaves.rst`, `runs/clock_power.rst`).
Run 30, a clean checkout of 0257536 built by `make signoff
SIGNOFF_ARGS=--record` in 108 minutes, gave SIGNOFF PASS (setup +6.0 ps,
hold +4.1 ps, power 167.77 mW, clock power 16.67 mW, insertion 286.1 ps,
skew 34.1 ps), but its own clock check found two SRAMs behind the
registers' mean at FF. The flow now feeds those SRAMs' clock gate clones
one H-tree level higher; its clean-checkout build, run 32, stopped in the
routed ECO on a net-name clash that 3743ed0 fixes; continued from its
routed database, it reached the routing cleanup stage with setup +10.8 ps
and hold +1.3 ps on the flow's extraction, and has no sign-off run
(`runs/clock_power.rst`). The history of runs and
releases is in `runs/index.rst`.

## Targets and results

Figures are those of run 27 (RTL 7c81edc; run 24's database, built by the
flow of c5577b5, through the routing cleanup stage) unless the row names
another source. The flow on main is no longer the one that built them: run
29 has no signed-off figures yet.

| target | specification | measured | source |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup WNS +7.6 ps in func_on, func_off and scan_capture, +428.1 ps in scan_shift (worst `u_median/stage_tag[234]` to `u_median/weight_s3[19]`; run 24's paths, +7.7 ps, in `runs/run24_worst_paths.txt`) | sign-off |
| hold | 8 ps uncertainty, fast corner | WNS +0.7 ps at FF in every mode (`u_ml_fwd/assembly[132]` to `u_ml_fwd/u_ram1/write_data_q[35]`) | sign-off |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | sign-off bench |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run | sign-off bench |
| size | planned at the frozen RTL's count (specification, Planned size), at most 100,000 | 75,567 cells at synthesis; 88,600 standard cells in the final database besides taps and fill | sign-off, `scripts/check_vt_share.tcl` |
| outline | die area 51,380 to 51,904 um2 | core 224.532 x 222.480 um, die 228.852 x 226.800 um (51,904 um2), goal passed | sign-off |
| utilization | 53% of the area free of macros, every zone at or below 65% | 54.4%; zones 54.9%, 56.6%, 60.4% and 36.4% (region) | `scripts/check_utilization.tcl` |
| Vt mix | SLVT at most 25% of cells | 0% (LVT 29,323, RVT 59,277) | `scripts/check_vt_share.tcl` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal shape above M7 | sign-off |
| routing | clean | detailed route at 0 violations; the routed ECO's routes left 366, which the routing cleanup stage took to 0; the sign-off's routing check (6 of 6) and DRC pass | flow, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 106 of 529 windows; LVS traces metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off |
| data slew | 0.32 ns at SS | no pin over the limit (worst 0.284 ns) | sign-off |
| clock slew | 60 ps at TT on clock pins | worst 41.5 ps | sign-off |
| clock tree | built from a plan, skew and insertion within the specification's budgets (50.5 ps and 336.7 ps at SS) | built from a plan (`flow/clock_plan.tcl`); register arrival 347.9 to 384.2 ps at SS: skew 36.3 ps met, **insertion missed** (seven attempts, `signoff/pending`); every SRAM 44.0 to 69.5 ps ahead of the registers' mean, within the script's 0 to 100 ps | `scripts/check_clock_tree.tcl` on the sign-off's parasitics |
| scan | full scan, eight chains | 13,303 scan flops on eight chains, each shifted in simulation of the final netlist, test protocol asserted | `scripts/scan_shift.py` |
| testbench | self-checking against the model | 15 of 15 items on the RTL and 22 of 22 in the gate-level simulation of the synthesised and final netlists | sign-off |
| mutants | the sign-off command's bars | 29 of 30 caught, 19 of 20 control mutants | sign-off |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | sign-off |
| IR drop | at most 2.4% static | VDD 1.74%, VDD_SW 1.62%, VSS 2.22% (at the coarse-row SRAM in the fence's north-east corner) | sign-off |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | passes on the final netlist: nothing unknown past the clamps, every output as the model gives it | `scripts/power_cycle.py` |
| power | reported | 172.1 mW on the workload | sign-off |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 29 checks, the record of the main figures among them | sign-off |
| release | `signoff run --release` | SIGNOFF PASS, 29 checks, the record of the main figures among them (tag `v1.3`) | release run |

## Closed and open

Closed: the specification, interface, design review, reference model, the
frozen RTL and its testbench, mutants and coverage; the constraints of all
four modes with the test protocol of `scan_en` and `scan_mode` asserted in
the scan simulation; the locked outline; the whole sign-off of run 27 (setup
and hold in all four modes, data and clock slew, routing, DRC, LVS, static
drop on every supply, the RTL comparison, equivalence, crossings, the
gate-level bench, every goal and the record of the main figures); the
router's own count, 0 after the routing cleanup stage; scan shift of the
final netlist, region supply, SLVT and zone checks and the power-cycle
proof on run 27's final database; the four-state reset check of the RTL; the clock tree's skew budget and the SRAMs'
clock bound; the release run of run 27 (tag `v1.3`); the hand-off views of
run 27, each checked.

Open:

- the clock tree's insertion budget (384.2 ps against 336.7 ps at SS, runs
  24 and 27), after seven attempts, met by the eighth on run 29's final
  database (303.0 ps) and on run 30's, which is signed off (286.1 ps), but
  whose own clock check fails on two SRAMs; `signoff/pending` holds it as the
  project's own item with its figures, cause and next step until the 1.4
  release build meets it. `make own-checks` fails on it, and on nothing
  else in run 27.
- release 1.4: a clean-checkout `make signoff` of the flow on main with
  SIGNOFF PASS and every own check passing, its release run, the hand-off
  views and the tag. Run 30 met the clock budgets and the power targets but
  failed the SRAMs' clock bound at FF; run 32, with the fix, is not a clean
  build from start to end (`runs/clock_power.rst`).
- the flow has no step that finds or repairs a V1 corner-to-corner spacing
  marker (V1.S.2), which the router's rules do not hold; run 29's sign-off
  run had one, runs 27 and 30 none.

## Hand-off

`make handoff` builds every view from the final database into
`build/handoff/` without running a flow stage (integration notes, section
Views): the GDS, the abstract LEF with VDD, VDD_SW and VSS on M9, Liberty for
func_on, func_off, scan_shift and scan_capture at SS and FF, the final
netlist with and without supply pins, SPEF at both corners, the SDC of each
mode and the UPF (`flow/mvpp.upf`). Each model is written in an OpenROAD
session of its own, one mode at one corner. `doc/integration.rst` describes
the block for chip integration with run 27's figures, and `runs/handoff.rst`
records the views' checks on runs 21, 22, 24 and 27.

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

On this machine (15 cores) CI took 30 minutes from a clean clone of 2cb8b74
with an empty HOME, on cores 8 to 14 beside a flow run.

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
