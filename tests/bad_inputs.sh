#!/usr/bin/env bash
# Usage: tests/bad_inputs.sh [DATABASE [CHAIN_REPORT]]
set -u
cd "$(dirname "$0")/.."

results=build/flow/results/asap7/mvpp/main
database=${1:-$results/3_place.odb}
chains=${2:-$results/scan_chains.txt}
out=build/own_checks/bad_inputs
mkdir -p "$out"
status=0

# expects the first command to pass and the second to fail with the given line
expect() {
  local name=$1 line=$2 good=$3 bad=$4
  if ! bash -c "$good" >"$out/$name.good.log" 2>&1; then
    echo "bad_inputs: $name: the unchanged input does not pass (log $out/$name.good.log)"
    status=1
    return
  fi
  if bash -c "$bad" >"$out/$name.bad.log" 2>&1; then
    echo "bad_inputs: $name: the check passed its bad input (log $out/$name.bad.log)"
    status=1
  elif ! grep -q -- "$line" "$out/$name.bad.log"; then
    echo "bad_inputs: $name: the check failed without '$line' (log $out/$name.bad.log)"
    status=1
  else
    echo "bad_inputs: $name: rejected as expected"
  fi
  sed 's/^/    /' "$out/$name.bad.log"
}

# sticky error register without its reset term
expect reset_xcheck "out_error=x first at" \
  "python3 scripts/reset_xcheck.py --out $out/reset_good" \
  "python3 tests/cases/reset_drop.py $out/reset_good/mvpp_rtl.v $out/reset_drop.v \
     && python3 scripts/reset_xcheck.py --netlist $out/reset_drop.v --out $out/reset_bad"

# isolation acknowledge synchronizer fed an unknown value
expect reset_xcheck_ack "pm_iso_ack=x first at" \
  "test -f $out/reset_good/mvpp_rtl.v && grep -q '^reset_xcheck: PASS' $out/reset_xcheck.good.log" \
  "python3 tests/cases/register_unknown.py $out/reset_good/mvpp_rtl.v $out/ack_unknown.v \
     && python3 scripts/reset_xcheck.py --netlist $out/ack_unknown.v --out $out/ack_bad"

# chain 3 cut in the middle
expect scan_shift "FAIL 1 of 8 chains" \
  "python3 scripts/scan_shift.py --database $database --chains $chains --out $out/scan_good" \
  "python3 tests/cases/scan_cut.py $out/scan_good/mvpp_scan.v $chains $out/scan_cut.v \
     && python3 scripts/scan_shift.py --netlist $out/scan_cut.v --chains $chains --out $out/scan_bad"

# scan_en falls 1,684 ps (2 vclk periods) before the capture edge, and the next
# shift edge follows its rise as closely. The unchanged run above keeps the protocol.
expect scan_protocol "FAIL test protocol broken" \
  "grep -q '^scan_shift: PASS' $out/scan_shift.good.log" \
  "python3 scripts/scan_shift.py --netlist $out/scan_good/mvpp_scan.v --chains $chains --settle-ps 1684 \
     --out $out/protocol_bad"

exit $status
