# amorgos-mvpp

mvpp is the motion-vector post-processor of an 8K frame-rate converter. It
cleans the motion estimator's forward and backward vector fields on a 4x4-pixel
block grid with a cost-weighted vector median and an edge-preserving smoothing
filter, checks each forward vector against the smoothed backward field, and
hands vector, cost and a 2-bit confidence class to the interpolator at one
vector per cycle of a 1.188 GHz clock. It is a flat ASAP7 block with fourteen
SRAM macros and one externally switched power domain, implemented with
OpenROAD-flow-scripts.

LAYOUT_PICTURE

## Targets and results

RESULTS_TABLE

## Status

STATUS

## Tools

The project needs these tools on the PATH: `signoff` (the project's sign-off
command), OpenROAD and OpenSTA, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make and Python 3, with
OpenROAD-flow-scripts in `$FLOW_HOME` and the ASAP7 platform in it. `.ci/run`
installs what a fresh machine lacks.

## Test

TEST_COMMAND

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; the top is `mvpp` |
| `model/` | bit-exact reference model in SystemVerilog |
| `tb/` | self-checking testbench, own macro models, known misses (`tb/pending`) |
| `constraints/` | SDC by clock and interface, one entry file per mode |
| `flow/` | OpenROAD-flow-scripts configuration and the project's stage hooks |
| `scripts/` | the project's own checks (floorplan and scan targets) |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, constraints, verification and design review |
| `runs/` | table of runs, run records, layout and density pictures |
