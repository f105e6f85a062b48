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

The picture shows the signal wiring of run 22 on M2 to M7 (RTL 7c81edc): the
input-row memory pairs in the west, the median-row pairs in the middle, the
fenced switched region with its six coarse-row memories in the north-east,
and the median, smoothing and egress logic in the bands between them.

Run 22 rebuilt the frozen RTL from the clock-tree step, on run 21's
placement, with a clock tree built from a plan (`flow/clock_plan.tcl`) in
place of the tree builder's: a trunk, a four-level H-tree to 28 um taps,
clock gates sized up on drivers of their own, and buffer chains that balance
the leaves on the tree step's estimate and again on the routed extraction.
Its whole sign-off run gave SIGNOFF PASS with 28 checks passed in all four
modes. The tree meets the specification's skew budget (38.1 ps against
50.5 ps at SS) and still misses its insertion budget (404.2 ps against
336.7 ps, 62.7 ps less than run 21's tree), which stays open after three
attempts. Four of the region's SRAMs now arrive up to 4 ps earlier than the
clock script's bound allows. The release run was not repeated for run 22;
the last release is run 21 (tag `v1.1`).
Details are in `runs/clock_plan.rst`; run 21, the last release, is in
`runs/closure_grid.rst`.

The flow of this commit is no longer run 22's: the planned tree's nets that
drive no register are routed on M6 and M7, the routed ECO pads SRAMs that
arrive more than 85 ps ahead of the leaves, and it routes again after up to
four pins without access. Run 24 built it from synthesis on a new machine and
reproduced every figure that run 23 had printed up to detailed routing
(latest register 407.9 ps at SS at global routing, 0 routing violations).
Its routed ECO closed setup (+7.7 ps) and hold (+0.7 ps) on the flow's own
extraction; its ECO routes left 366 router-reported violations that the
cleanup route did not clear, and the flow went on to GDS. The whole sign-off
run of run 24 (`--record`) then gave SIGNOFF PASS, 28 checks passed, routing
and DRC among them: setup WNS +7.7 ps at SS, hold WNS +0.7 ps at FF, power
172.1 mW (`runs/signoff.csv`). On the sign-off's parasitics the clock
script reads the registers at 347.9 to 384.2 ps at SS (skew 36.4 ps met,
insertion 384.2 ps still missed) and every SRAM within its bound (44.0 to
69.7 ps ahead). The other own checks, hand-off views, picture and release
run had not been read at this commit, so the table below stays run 22's.
Run 25 balanced the tree's branches again in the routed ECO, which set the
leaves' target 40 ps earlier, but needed 2,512 hold buffers and its ECO route
stopped on a pin without access; the option stays off
(`runs/clock_balance.rst`).

## Targets and results

Figures are those of run 22 (RTL 7c81edc, the flow of 5d11ea3, which records
it) unless the row names another source.

| target | specification | measured | source |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup WNS +6.4 ps in func_on, func_off and scan_capture, +400.0 ps in scan_shift (worst `u_median/g_weighted[0].g_other[2].weight[1]` to `u_median/partial_s5[277]`, `runs/run22_worst_paths.txt`) | sign-off |
| hold | 8 ps uncertainty, fast corner | WNS +3.9 ps at FF in every mode | sign-off |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | sign-off bench |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run | sign-off bench |
| size | planned at the frozen RTL's count (specification, Planned size), at most 100,000 | 75,567 cells at synthesis; 88,855 logic cells in the final database | sign-off, `scripts/check_vt_share.tcl` |
| outline | die area 51,380 to 51,904 um2 | core 224.532 x 222.480 um, die 228.852 x 226.800 um (51,904 um2), goal passed | sign-off |
| utilization | 53% of the area free of macros, every zone at or below 65% | 54.8%; zones 54.9%, 56.7%, 60.5% and 36.4% (region) | `scripts/check_utilization.tcl` |
| Vt mix | SLVT at most 25% of cells | 0% (LVT 29,341, RVT 59,514) | `scripts/check_vt_share.tcl` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal shape above M7 | sign-off |
| routing | clean | router and cleanup routes at 0 violations (the ECO's own routes stalled at 694, see the record); routing check passed | flow, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 106 of 529 windows; LVS traces metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off |
| data slew | 0.32 ns at SS | no pin over the limit | sign-off |
| clock slew | 60 ps at TT on clock pins | worst 34.9 ps | sign-off |
| clock tree | built from a plan, skew and insertion within the specification's budgets (50.5 ps and 336.7 ps at SS) | built from a plan (`flow/clock_plan.tcl`); register arrival 366.1 to 404.2 ps at SS: skew 38.1 ps met, **insertion missed** (three attempts, `signoff/pending`); four region SRAMs 100.5 to 104.0 ps ahead of the registers' mean, **past the script's 100 ps bound** | `scripts/check_clock_tree.tcl` |
| scan | full scan, eight chains | 13,303 scan flops on eight chains, each shifted in simulation of the final netlist, test protocol asserted | `scripts/scan_shift.py` |
| testbench | self-checking against the model | 15 of 15 items on the RTL and 22 of 22 in the gate-level simulation of the final netlist | sign-off |
| mutants | the sign-off command's bars | passed | sign-off |
| coverage | 90% of lines and branches | passed | sign-off |
| IR drop | at most 2.4% static | VDD 1.74%, VDD_SW 1.62%, VSS 2.22% (at the coarse-row SRAM in the fence's north-east corner) | sign-off |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | passes on the final netlist: nothing unknown past the clamps, every output as the model gives it | `scripts/power_cycle.py` |
| power | reported | 172.6 mW on the workload | sign-off |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF PASS, 28 checks | sign-off |
| release | `signoff run --release` | run 21: SIGNOFF PASS, 29 checks, the record of the main figures among them; not repeated for run 22 | release run |

## Status

Closed: the specification, interface, design review, reference model, the
frozen RTL and its testbench, mutants and coverage; the constraints of all
four modes with the test protocol of `scan_en` and `scan_mode` asserted in
the scan simulation; the locked outline; the whole sign-off of run 22 (setup
and hold in all four modes, data and clock slew, routing, DRC, LVS, static
drop on every supply, the RTL comparison, equivalence, crossings, the
gate-level bench and every goal); the power-cycle proof, scan shift,
four-state reset, region supply, SLVT and zone checks on run 22's final
database; the clock tree's skew budget.

Open:

- the clock tree's insertion budget (404.2 ps against 336.7 ps at SS, run
  22), after five attempts; the fourth (runs 23 and 24) reached 407.9 ps at
  global routing, and the fifth (run 25) balanced the branches again in the
  routed ECO to a target near 333 ps but failed in its ECO route.
  `signoff/pending` holds it as the project's own item with its figure,
  cause and next step. `make own-checks` fails on it.
- the SRAM clock bound: four coarse-row SRAMs were 100.5 to 104.0 ps ahead
  of the registers' mean in run 22, past the clock script's 100 ps; with the
  pads that the routed ECO now adds, run 24's SRAMs are 44.0 to 69.7 ps ahead
  on its sign-off parasitics, within the bound (the table above still gives
  run 22's figure).
- run 24, the flow of this commit, passed its whole sign-off run; its own
  checks, clock figures on the sign-off's parasitics, hand-off views and
  release run are not yet read, and the table above is still run 22's.
- the hand-off views were rebuilt for run 22 and pass every check
  (`runs/handoff.rst`), but the tables of `doc/integration.rst` still give
  run 21's figures.

## Hand-off

`make handoff` builds every view from the final database into
`build/handoff/` without running a flow stage (integration notes, section
Views): the GDS, the abstract LEF with VDD, VDD_SW and VSS on M9, Liberty for
func_on, func_off, scan_shift and scan_capture at SS and FF, the final
netlist with and without supply pins, SPEF at both corners, the SDC of each
mode and the UPF (`flow/mvpp.upf`). `doc/integration.rst` describes the block
for chip integration, and `runs/handoff.rst` records the views' checks on
run 21 and run 22; the integration notes' tables are still run 21's.

## Release

The release run, `signoff run signoff/mvpp.toml --release`, judged run 21's
final database with the tree of the commit that records it. Its verdict was
SIGNOFF PASS: 29 checks passed, the comparison of the main figures with
`runs/signoff.csv` among them, with nothing open. The tag `v1.1` marks the
commit that carries this record. Run 22's clock tree changed the flow from
the tree step on, and the release run has not been repeated for it. Version 1.0 (tag `v1.0`) was a hand-off of run 18, which was not
signed off. The clock-tree budgets above are a target of the project's own
that version 1.1 misses both of, and run 22 one of.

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

On this machine (15 cores) CI took 11 minutes from a clean clone of 834c2ae
with an empty HOME.

| target | what it runs | results |
|---|---|---|
| `make test` | `signoff run --only lock,design,bench,coverage,mutants`, then the four-state reset check | `build/signoff/test`, `build/own_checks/reset` |
| `make scan-shift` | the scan shift simulation through all eight chains of the placed database | `build/own_checks/scan` |
| `make early` | `signoff run --early` on the placed database, every mode | `build/signoff/early` |
| `make placed` | `signoff run --only placement,macros,grid` on the placed database | `build/signoff/placed` |
| `make flow-check` | the flow's own checks of the placed database (`scripts/check_*.tcl`): floorplan, scan chains, region supply | printed |
| `make ci` | `make test`, then `make ci-flow`: the flow through placement, `early`, `placed`, `flow-check` and `scan-shift` | |
| `make signoff` | every flow stage to GDS, `signoff run` on the final database, then `own-checks`, `reset-xcheck` and `power-cycle` | `build/signoff/mvpp-final`, `build/own_checks` |
| `make own-checks` | utilization by zone, SLVT share, region supply, clock tree, its skew and insertion budgets and SRAM clock arrival, scan shift of the final database | printed, `build/own_checks` |
| `make power-cycle` | the four-state power-cycle simulation of the final netlist | `build/own_checks/power_cycle` |
| `make own-checks-bad-layouts` | the layout checks on generated bad databases, where each must fail | `build/own_checks/bad_layouts` |
| `make handoff` | the hand-off views of the final database, each checked once: GDS, abstract LEF, Liberty for each mode at SS and FF, netlists with and without supply pins, SPEF at both corners, SDC of each mode, UPF | `build/handoff` |
| `make handoff-bad-inputs` | the hand-off checks on generated bad views, where each must fail | printed |
| `make drop-map` | the static drop of one supply net (`DROP_NET`) by cell pin and layer on the final database, with the flow's solver and the sign-off run's instance powers | `build/drop` |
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
