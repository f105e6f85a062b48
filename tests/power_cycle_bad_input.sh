#!/usr/bin/env bash
# Usage: tests/power_cycle_bad_input.sh [DATABASE]
set -u
cd "$(dirname "$0")/.."

database=${1:-build/flow/results/asap7/mvpp/main/3_place.odb}
out=build/own_checks/power_cycle_bad_input
mkdir -p "$out"

# The unchanged netlist goes first, and its reference run is reused. Its
# verdict may fail on other counts, but its clamp outputs must stay known.
python3 scripts/power_cycle.py --database "$database" --out "$out/good" >"$out/good.log" 2>&1
if ! grep -q "^power_cycle: \(PASS\|FAIL\)" "$out/good.log" || grep -q "clamp outputs unknown" "$out/good.log" \
     || [ ! -f "$out/good/reference/power_cycle.record" ]; then
  echo "power_cycle_bad_input: the unchanged netlist gives no clean clamp verdict (log $out/good.log)"
  exit 1
fi

# clamp on class bit 0 held open
python3 tests/power_cycle_clamp_open.py "$out/good/mvpp_netlist.v" "$out/clamp_open.v" || exit 1
if python3 scripts/power_cycle.py --netlist "$out/clamp_open.v" --members "$out/good/members.txt" \
     --record "$out/good/reference/power_cycle.record" --out "$out/bad" >"$out/bad.log" 2>&1; then
  echo "power_cycle_bad_input: the check passed a netlist with a clamp held open (log $out/bad.log)"
  exit 1
fi
if ! grep -q "clamp outputs unknown" "$out/bad.log"; then
  echo "power_cycle_bad_input: the check failed without naming the clamp outputs (log $out/bad.log)"
  exit 1
fi
echo "power_cycle_bad_input: open clamp rejected as expected"
sed 's/^/    /' "$out/bad.log"

# egress reading class bit 0 from the region, past its clamp
python3 tests/power_cycle_clamp_open.py --bypass "$out/good/mvpp_netlist.v" "$out/clamp_bypass.v" || exit 1
if python3 scripts/power_cycle.py --netlist "$out/clamp_bypass.v" --members "$out/good/members.txt" \
     --record "$out/good/reference/power_cycle.record" --out "$out/bypass" >"$out/bypass.log" 2>&1; then
  echo "power_cycle_bad_input: the check passed a netlist with a clamp bypassed (log $out/bypass.log)"
  exit 1
fi
if ! grep -q "reach VDD without a clamp" "$out/bypass.log"; then
  echo "power_cycle_bad_input: the check failed without naming the unclamped net (log $out/bypass.log)"
  exit 1
fi
echo "power_cycle_bad_input: bypass rejected as expected"
sed 's/^/    /' "$out/bypass.log"
