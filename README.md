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

The picture shows the signal wiring of run 18 on M2 to M7 (RTL 7c81edc, flow
488c8f2): the input-row memory pairs in the west, the median-row pairs in the
middle, the fenced switched region with its six coarse-row memories in the
north-east, and the median, smoothing and egress logic in the bands between
them.

The block is not signed off. Run 18 took the frozen RTL from synthesis through
a detailed route and a routed timing ECO, both converged to no violation, to
GDS at the locked outline. Its whole sign-off run (488c8f2) gave SIGNOFF FAIL
with 26 checks passed and two failed: the clock slew limit at 9 of 13,303
register clock pins, and the ground drop of 2.57% against 2.4%. Setup and hold
in all four modes, routing, DRC, LVS, data slew, the RTL comparison,
equivalence, the gate-level bench and every goal pass. The release run
(`--release`) refuses the two open items. Details are in
`runs/closure_margins.rst`.

## Targets and results

Figures are those of run 18 (flow 488c8f2, RTL 7c81edc) unless the row names
another source.

| target | specification | measured | source |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup WNS +8.0 ps in every mode (worst `u_ib_fwd/above2_select[15]` to `u_median/position[213]`, `runs/run18_worst_paths.txt`) | sign-off |
| hold | 8 ps uncertainty, fast corner | WNS +3.2 ps at FF in every mode | sign-off |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | sign-off bench |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run | sign-off bench |
| size | planned at the frozen RTL's count (specification, Planned size), at most 100,000 | 75,567 cells at synthesis; 89,627 logic cells in the final database | sign-off, `scripts/check_vt_share.tcl` |
| outline | die area 51,380 to 51,904 um2 | core 224.532 x 222.480 um, die 228.852 x 226.800 um (51,904 um2), goal passed | sign-off |
| utilization | 53% of the area free of macros, every zone at or below 65% | 54.8%; zones 55.8%, 56.8%, 60.5% and 35.6% (region) | `scripts/check_utilization.tcl` |
| Vt mix | SLVT at most 25% of cells | 0% (LVT 29,092, RVT 60,535) | `scripts/check_vt_share.tcl` |
| layers | signals on M1 to M7, M8 and M9 for power | no signal shape above M7 | sign-off |
| routing | clean | router and ECO route at 0 violations; routing check passed | flow, sign-off |
| DRC, LVS | no class of error beyond a stock block's | both pass (DRC on 106 of 529 windows; LVS traces metal to the cells' pins, since ASAP7 has no LVS deck) | sign-off |
| data slew | 0.32 ns at SS | no pin over the limit | sign-off |
| clock tree | built from a plan, skew and insertion within budget | tree builder's own clustering with long leaves split; register arrival 359 to 471 ps at SS (spread 112 ps); 9 register clock pins over 60 ps at TT (77.4 ps), **open**; no skew or insertion budget derived yet | sign-off, `scripts/check_clock_tree.tcl` |
| scan | full scan, eight chains | 13,303 scan flops on eight chains, each shifted in simulation of the final netlist, test protocol asserted | `scripts/scan_shift.py` |
| testbench | self-checking against the model | 15 of 15 items on the RTL and 22 of 22 in the gate-level simulation of the final netlist | sign-off |
| mutants | the sign-off command's bars | passed | sign-off |
| coverage | 90% of lines and branches | passed | sign-off |
| IR drop | at most 2.4% static | VDD 2.06%, VDD_SW 1.85%; VSS 2.57% south of the fence's south-west corner, **open** | sign-off |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | passes on the final netlist: nothing unknown past the clamps, every output as the model gives it | `scripts/power_cycle.py` |
| power | reported | 172.8 mW on the workload | sign-off |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF FAIL: open ir and clocks | sign-off |
| release | `signoff run --release` | see Release below | release run |

## Status

Closed: the specification, interface, design review, reference model, the
frozen RTL and its testbench, mutants and coverage; the constraints of all
four modes with the test protocol of `scan_en` and `scan_mode` asserted in
the scan simulation; the locked outline; setup and hold at sign-off in all
four modes; data slew; a detailed route and a routed ECO that converge to no
violation, with routing rules, DRC and LVS passing; the drop on VDD and
VDD_SW; the RTL comparison, equivalence, crossings and the gate-level bench on
the final netlist; the power-cycle proof, scan shift, region supply, SLVT and
zone checks on the final database; and the hand-off views (`make handoff`,
every check passed on run 18's database).

Open, each with its figure, cause and attempts in `signoff/pending`:

| item | run 18 | cause | attempts |
|---|---|---|---|
| clock slew | 9 register clock pins over 60 ps at TT, worst 77.4 ps | one leaf buffer of the smoothing's stage clock stands 40 um from its nine registers after legalization; moving it in the ECO (run 19) left hold at -6.4 ps without a second ECO round | runs 13, 15, 18, 19 |
| ground drop | VSS 2.57% against 2.4% | peak just south of the fence's south-west corner, beside the always-on M7 straps that end at the fence | runs 12, 13, 18 |

The clock tree is still the tree builder's. A tree built from a plan, with
skew and insertion budgets derived in the specification and checked by the
project's clock script, has not been done, and the 20-minute aim for CI has
not been measured against.

## Hand-off

`make handoff` builds every view from the final database into
`build/handoff/` without running a flow stage (integration notes, section
Views): the GDS, the abstract LEF with VDD, VDD_SW and VSS on M9, Liberty for
func_on, func_off, scan_shift and scan_capture at SS and FF, the final
netlist with and without supply pins, SPEF at both corners, the SDC of each
mode and the UPF (`flow/mvpp.upf`). `doc/integration.rst` describes the block
for chip integration, and `runs/handoff.rst` records the views' checks on
run 18.

## Release

The release run, `signoff run signoff/mvpp.toml --release`, judged run 18's
final database with the tree of commit 488c8f2, which built it. Its verdict
was SIGNOFF FAIL: 27 checks passed, the comparison of the main figures with
`runs/signoff.csv` among them, and the release refused the two open items,
ir and clocks. Version 1.0 is therefore a hand-off of a block that is not
signed off, with the two misses above, and the tag `v1.0` marks the commit
that records it.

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

On this machine (15 cores) CI took 10 minutes from a clean clone of a95253b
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
| `make own-checks` | utilization by zone, SLVT share, region supply, clock tree and SRAM clock arrival, scan shift of the final database | printed, `build/own_checks` |
| `make power-cycle` | the four-state power-cycle simulation of the final netlist | `build/own_checks/power_cycle` |
| `make own-checks-bad-layouts` | the layout checks on generated bad databases, where each must fail | `build/own_checks/bad_layouts` |
| `make handoff` | the hand-off views of the final database, each checked once: GDS, abstract LEF, Liberty for each mode at SS and FF, netlists with and without supply pins, SPEF at both corners, SDC of each mode, UPF | `build/handoff` |
| `make handoff-bad-inputs` | the hand-off checks on generated bad views, where each must fail | printed |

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
| `scripts/` | the project's own checks: floorplan, region supply, scan shift, four-state reset, cell count |
| `tests/` | generated bad inputs on which the project's own checks must fail |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, constraints, verification and design review |
| `runs/` | table of runs, run records, layout and density pictures |
