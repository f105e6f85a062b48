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

The picture shows the signal wiring of run 12 on M2 to M7 (RTL 77aab9b): the
input-row memory pairs in the west, the median-row pairs in the middle, the
fenced switched region with its six coarse-row memories in the north-east,
and the median, smoothing and egress logic in the bands between them.

The design has been through every stage to GDS once, and the sign-off command
has judged the result in all four modes at the slow and fast corners. It is
not signed off. The detailed router was stopped after its first iteration in
this first pass, so the layout carries routing violations and shorts, and
setup, hold, slew and the RTL comparison miss (see the status below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | setup WNS -26.2 ps, 12 endpoints, TNS -0.105 ns in func_on, func_off and scan_capture; scan_shift met | run 12, sign-off of 55ccf87 |
| hold | 8 ps uncertainty, fast corner | WNS -2.1 ps, 24 endpoints, TNS -0.019 ns in every mode | run 12, sign-off of 55ccf87 |
| trial netlist timing | placed WNS no worse than -42 ps | 0.0 ps (-20.2 ps at a target density of 0.62) | run 10 (lead-5), 77aab9b |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | bench `workload`, 77aab9b |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run, func_on and func_off | bench, 77aab9b |
| size | about 50,000 cells and 14 SRAM macros, at most 100,000 | 76,407 cells at synthesis, 90,602 in the final database; the frozen RTL synthesizes to 75,567 | run 12, a8ea6e5 |
| utilization | 53% of the area free of macros, every zone at or below 65% | 52.2% final, zones 54.8%, 53.3%, 55.5% and 35.0% (region); 53% gives a core of 224.532 x 222.480 um | run 12 |
| outline | close to square | core 224.5 x 224.1 um, die 228.9 x 228.4 um | run 12 |
| Vt mix | SLVT at most 25% of cells | 0% (LVT 29,452, RVT 54,533) | run 12 |
| layers | signals on M1 to M7, M8 and M9 for power | no signal shape above M7 | run 12 |
| routing | clean | 26,101 violations left by the router after one iteration; LVS finds 1,790 shorts | run 12 |
| clock tree | built from a plan | insertion 351 to 419 ps at SS and 202 to 249 ps at FF, skew 68.3 and 46.8 ps; SRAMs 31 to 54 ps ahead at SS as planned; 5 of 13,303 clock pins over the 60 ps slew limit at TT | run 12, sign-off parasitics |
| scan | full scan, eight chains within one domain | 13,303 scan flops on chains of 2,004 (six), 1,271 (VDD_SW) and 8 (pm_clk), each shifted in simulation of the final netlist | run 12, `make signoff` |
| testbench | self-checking against the model | 11 of 11 runs pass on the RTL, and on run 12's netlist in the sign-off's gate simulation | 77aab9b |
| mutants | the sign-off command's bars (26 of 30, 14 of 20) | 29 of 30, 19 of 20 | 77aab9b |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | 77aab9b |
| IR drop | at most 2.4% static | VDD 4.89%, VDD_SW 4.50%; VSS 1,345% on the fence's top row, whose ground rail reaches no strap | run 12, sign-off of 55ccf87 |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | fails on run 12's final netlist (RTL 77aab9b): 265 unknown classes in the first field before the cut, none at the clamps or around the cut; passes on a floorplan netlist of the frozen RTL, whose accumulators clear on reset | run 12, `make signoff`; 7c81edc |
| sign-off | SIGNOFF PASS in every mode | SIGNOFF FAIL: 7 checks passed, 15 passed every item but failed on open-item rows written before the run (since removed), 8 open: rtl, routing, ir, drc, lvs, slack, clocks, electrical | run 12, sign-off of 55ccf87 |

## Status

Closed: the specification, interface and design review; the reference model;
the RTL at full size with five median candidates, now frozen; the testbench,
its mutants and coverage; the constraints of all four modes; and a first pass
of the flow to GDS, with the floorplan, fence, power grid, scan swap and chain
stitch, a clock tree from a plan and the region's cells kept in their fence
through every legalization. CI runs the bench with mutants and coverage, the
four-state reset check, the flow to a placed database, the sign-off command's
early and placed checks, and the project's floorplan, region and scan shift
checks.

Open: a clean route (the router runs one iteration in this pass), setup and
hold after routing, clock-pin and data slew, the RTL comparison (the next
synthesis keeps the RTL's register names), the power-cycle proof on a final
netlist of the frozen RTL, the new outline at 53%, and the hand-off views
(UPF, abstract and timing models). The cell count is above the planned 50,000
(see `runs/synthesis.rst`). Every open item stands with its figure in
`signoff/pending`, and `runs/first_route.rst` holds the sign-off run's lines.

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

The flow runs on the cores in `FLOW_CPUS` (0-7 by default) with
`FLOW_THREADS` threads (8), and a run repeats exactly only at the same thread
count. Open items, the testbench's included, stand in `signoff/pending`.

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
