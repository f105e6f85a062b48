# amorgos-mvpp

mvpp is the motion-vector post-processor of an 8K frame-rate converter. It
cleans the motion estimator's forward and backward vector fields on a 4x4-pixel
block grid with a cost-weighted vector median and an edge-preserving smoothing
filter, checks each forward vector against the smoothed backward field, and
hands vector, cost and a 2-bit confidence class to the interpolator at one
vector per cycle of a 1.188 GHz clock. It is a flat ASAP7 block with fourteen
SRAM macros and one externally switched power domain, implemented with
OpenROAD-flow-scripts.

![Placed layout of mvpp](runs/placed_layout.png)

The picture shows the placed design of run 10 (RTL 77aab9b): the input-row
memory pairs in the west, the median-row pairs in the middle, the fenced
switched region with its six coarse-row memories in the north-east, and the
median, smoothing and egress logic in the bands between them.

The design is placed, not yet routed, and is not signed off. The sign-off
command has judged its RTL testbench, mutants, coverage and its placed
database's constraints, placement, macros and supplies, and its full run waits
for a routed database (see the status below).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clock | vclk 1.188 GHz (841.7 ps) at SS, 0.63 V, 100 C, 25 ps setup uncertainty, 5% OCV | placed WNS 0.0 ps, TNS 0.0 ns, no failing endpoint, ideal clocks, parasitics estimated from placement | run 10, 77aab9b |
| trial netlist timing | placed WNS no worse than -42 ps | 0.0 ps (-20.2 ps at a target density of 0.62) | run 10 (lead-5), 77aab9b |
| hold | 8 ps uncertainty, fast corner | not judged: no clock tree yet | |
| throughput | a block row of both fields within 8,800 cycles | 7,688 cycles in the densest period with a field end | bench `workload`, 77aab9b |
| latency | at most 30 cycles, fixed, same in both functional modes | 30 cycles in every run, func_on and func_off | bench, 77aab9b |
| size | about 50,000 cells and 14 SRAM macros, at most 100,000 | 76,407 cells at synthesis with five median candidates, 75,839 placed | lead-4, run 10, 77aab9b |
| utilization | 53% of the area free of macros, every zone at or below 65% | 48.6% placed, zones 50.6%, 49.1%, 52.5% and 33.8% (region) | run 10, 77aab9b |
| outline | close to square | core 224.5 x 224.1 um, die 228.9 x 228.4 um | run 10 |
| Vt mix | SLVT at most 25% of cells | 0% (LVT 27,443, RVT 48,396) | run 10 |
| layers | signals on M1 to M7, M8 and M9 for power | M2 to M7 set for signals; nothing routed yet | run 10 |
| scan | full scan, eight chains within one domain | 13,303 scan flops on chains of 2,004 (six), 1,271 (VDD_SW) and 8 (pm_clk), each shifted in simulation | lead-5, `make scan-shift` |
| testbench | self-checking against the model | 11 of 11 runs pass | `make test`, 77aab9b |
| mutants | the sign-off command's bars (26 of 30, 14 of 20) | 29 of 30, 19 of 20 | 77aab9b |
| coverage | 90% of lines and branches | 100% of lines, 98.9% of branches | 77aab9b |
| IR drop | at most 3% static, 2.4% locked | not run: no routed database | |
| power-cycle proof | four-state netlist simulation across a VDD_SW cut | not run: no final netlist | |
| sign-off | SIGNOFF PASS in every mode | not run in full; early and placed checks pass | CI |

## Status

Closed: the specification, interface and design review; the reference model;
the RTL at full size with five median candidates; the testbench, its mutants
and coverage; the constraints of all four modes; and the flow through
placement, with the floorplan, fence, power grid, scan swap and chain stitch,
at the timing target for the trial netlist. CI runs the bench with mutants,
the four-state reset check, the flow to a placed database, the sign-off
command's early and placed checks, and the project's floorplan, region and
scan shift checks.

Open: the clock tree, routing, GDS and the full sign-off run, hold at the
fast corner, the IR drop, the power-cycle simulation of the final netlist,
and the hand-off views. The cell count is 53% above the planned 50,000
(see `runs/synthesis.rst`). Every open item stands with its figure in
`signoff/pending`.

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform in it. `.ci/run`
installs what a fresh machine lacks.

## Test

`make test` is the test command. It runs the sign-off command's lock, design,
bench and mutants checks, so every run of the testbench that `design.json`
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
| `make test` | `signoff run --only lock,design,bench,mutants`, then the four-state reset check | `build/signoff/test`, `build/own_checks/reset` |
| `make scan-shift` | the scan shift simulation through all eight chains of the placed database | `build/own_checks/scan` |
| `make early` | `signoff run --early` on the placed database, every mode | `build/signoff/early` |
| `make placed` | `signoff run --only placement,macros,grid` on the placed database | `build/signoff/placed` |
| `make flow-check` | the flow's own checks of the placed database (`scripts/check_*.tcl`): floorplan, scan chains, region supply | printed |
| `make ci` | `make test`, then `make ci-flow`: the flow through placement, `early`, `placed`, `flow-check` and `scan-shift` | |
| `make signoff` | fails for now, because the flow stops after placement | |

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
