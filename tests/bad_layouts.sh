#!/usr/bin/env bash
# Usage: tests/bad_layouts.sh [RESULTS [LAYOUT [OUT]]]
set -u
cd "$(dirname "$0")/.."

root=$PWD
results=$(realpath "${1:-build/flow/results/asap7/mvpp/main}")
layout=${2:-6_final}
out=$(realpath -m "${3:-build/own_checks/bad_layouts}")
database=$results/$layout.odb
mkdir -p "$out"
status=0

export root out
export cpus=${FLOW_CPUS:-0-7}
export threads=${FLOW_THREADS:-8}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# The copies no longer match a SPEF of the original, so every run estimates.
unset SPEF_SLOW SPEF_FAST

odb() {
  taskset -c "$cpus" openroad -no_init -no_splash -threads "$threads" -exit "$@"
}

# a session with the flow's libraries and corners, logged under OUT
flow_run() {
  taskset -c "$cpus" make --no-print-directory -C "$FLOW_HOME" DESIGN_CONFIG="$root/flow/config.mk" \
    WORK_HOME="$out/flow" NUM_CORES="$threads" run RUN_SCRIPT="$root/$1" RUN_LOG_NAME_STEM="$2"
}
export -f odb flow_run

passes() {
  local name=$1 command=$2
  if bash -c "$command" >"$out/$name.log" 2>&1; then
    echo "bad_layouts: $name: the unchanged database passes"
  else
    echo "bad_layouts: $name: the unchanged database does not pass (log $out/$name.log)"
    status=1
  fi
}

# expects the command to fail with the given line
fails() {
  local name=$1 line=$2 command=$3
  if bash -c "$command" >"$out/$name.log" 2>&1; then
    echo "bad_layouts: $name: the check passed its bad input (log $out/$name.log)"
    status=1
  elif ! grep -q -- "$line" "$out/$name.log"; then
    echo "bad_layouts: $name: the check failed without '$line' (log $out/$name.log)"
    status=1
  else
    echo "bad_layouts: $name: rejected as expected"
  fi
  grep -E -- '^(PASS|FAIL|     |clock|vclk|pm_clk|flavor|LVT|RVT|SLVT|all|database|parasitics|[a-z_]+: )' "$out/$name.log" \
    | sed 's/^/    /'
}

# zone overfilled from the middle zone
passes utilization "CHECK_DB=$database odb scripts/check_utilization.tcl"
fails zone_overfill "FAIL zone region" \
  "IN_DB=$database OUT_DB=$out/zone_overfill.odb odb tests/cases/zone_overfill.tcl \
     && CHECK_DB=$out/zone_overfill.odb odb scripts/check_utilization.tcl"

# a third of the cells on SLVT
passes vt_share "CHECK_DB=$database odb scripts/check_vt_share.tcl"
fails slvt_swap "FAIL SLVT is" \
  "IN_DB=$database OUT_DB=$out/slvt_swap.odb odb tests/cases/slvt_swap.tcl \
     && CHECK_DB=$out/slvt_swap.odb odb scripts/check_vt_share.tcl"
# one data-path gate on SLVT, far below the share's limit
fails data_slvt "SLVT cells outside the clock network" \
  "IN_DB=$database OUT_DB=$out/data_slvt.odb odb tests/cases/data_slvt.tcl \
     && CHECK_DB=$out/data_slvt.odb odb scripts/check_vt_share.tcl"

# The routed tree misses the skew and insertion budgets (specification,
# Clock tree), which own-checks reports. Here the script's structure checks
# are tested, so the budgets are left out.
export CLOCK_BUDGETS=0

# placed database and the vclk tree removed
passes clock_tree "CHECK_DB=$database flow_run scripts/check_clock_tree.tcl clock_tree"
fails clock_placed "FAIL tree vclk" \
  "CHECK_DB=$results/3_place.odb flow_run scripts/check_clock_tree.tcl clock_placed"
fails clock_tree_cut "FAIL tree vclk" \
  "IN_DB=$database OUT_DB=$out/clock_tree_cut.odb odb tests/cases/clock_tree_cut.tcl \
     && CHECK_DB=$out/clock_tree_cut.odb flow_run scripts/check_clock_tree.tcl clock_tree_cut"

# An SRAM that meets its bound on the unchanged database is put on the root
# net, and must then fail.
macro=$(sed -n 's|^PASS macro vclk  *\(.*\)/clk: .*|\1|p' "$out/clock_tree.log" | head -1)
if [ -z "$macro" ]; then
  echo "bad_layouts: sram_clock_root: no SRAM meets its bound on the unchanged database, so the case was not run"
  status=1
else
  pattern=$(printf '%s' "$macro" | sed 's/[[\.*^$]/\\&/g')
  fails sram_clock_root "^FAIL macro vclk  *$pattern/clk: " \
    "IN_DB=$database OUT_DB=$out/sram_clock_root.odb MACRO='$macro' odb tests/cases/sram_clock_root.tcl \
       && CHECK_DB=$out/sram_clock_root.odb flow_run scripts/check_clock_tree.tcl sram_clock_root"
fi

# the tree judged on global-route parasitics: the globally routed database
# passes, and a placed one, which holds no routes, is refused
if [ -f "$results/5_1_grt.odb" ]; then
  passes clock_global_route "CLOCK_PARASITICS=global_route CHECK_DB=$results/5_1_grt.odb \
    flow_run scripts/check_clock_tree.tcl clock_global_route"
else
  echo "bad_layouts: clock_global_route: $results/5_1_grt.odb not found"
  status=1
fi
fails clock_no_routes "FAIL parasitics" \
  "CLOCK_PARASITICS=global_route CHECK_DB=$results/3_place.odb flow_run scripts/check_clock_tree.tcl clock_no_routes"

exit $status
