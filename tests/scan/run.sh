#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/scan/run.sh --top FILE --slice FILE [--out DIR] [--window CYCLES]" >&2
  exit 2
}

top_netlist=
slice_netlist=
out_dir=build/scan
window=
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --top) top_netlist="$2" ;;
    --slice) slice_netlist="$2" ;;
    --out) out_dir="$2" ;;
    --window) window="$2" ;;
    *) usage ;;
  esac
  shift 2
done

source="top ${top_netlist:-(none)}, slice ${slice_netlist:-(none)}"

fail() {
  echo "scan: $1" >&2
  echo "SCAN FAIL $source: $1"
  exit 1
}

[ -n "$top_netlist" ] || fail "no top netlist given (--top)"
[ -n "$slice_netlist" ] || fail "no slice netlist given (--slice)"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
python="${PYTHON_EXE:-python3}"
stdcell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
platform_models=("$stdcell_dir"/asap7sc7p5t_*_RVT_*.v "$stdcell_dir/empty.v")
bank_model=tb/models/fakeram_256x64.sv

for file in tests/scan/pqd_scan_tb.sv tb/pqd_top_ports.svh tests/scan/flavours.py tests/scan/chains.py "$bank_model" \
    "$top_netlist" "$slice_netlist" "${platform_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in "$python" iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out_dir"
start=$SECONDS

# cell models
# The platform has RVT models only, and the netlists use LVT and SLVT cells as
# well, which behave alike. The models are written for all three flavours.
cells="$out_dir/cells.v"
"$python" tests/scan/flavours.py "$cells" "${platform_models[@]}" || fail "cell models not written"

# chains in the netlists
# A chain that cannot be traced leaves length 0 in the expected file and no
# flops in the capture list, and the simulation still runs, so that both views
# of a fault are printed.
expected="$out_dir/expected.txt"
traced=pass
"$python" tests/scan/chains.py --top "$top_netlist" --slice "$slice_netlist" --cells "$cells" \
  --cells "$bank_model" --out "$expected" --capture "$out_dir/capture.svh" | tee "$out_dir/chains.log" || traced=fail
longest=$(awk 'BEGIN { longest = 0 } $2 > longest { longest = $2 } END { print longest }' "$expected")
[ "$longest" -gt 0 ] || fail "no chain traced in the netlists"
if [ -z "$window" ]; then
  window=$((longest + longest / 8 + 16))
fi

# compile
# Icarus reports the models' edge-sensitive ifnone paths as unsupported.
# Specify blocks are not simulated, so those lines stay in the log.
if ! iverilog -g2012 -I "$out_dir" -o "$out_dir/scan.vvp" -s pqd_scan_tb tests/scan/pqd_scan_tb.sv "$bank_model" \
    "$top_netlist" "$slice_netlist" -l "$cells" >"$out_dir/compile.log" 2>&1; then
  grep -v 'sorry:' "$out_dir/compile.log" | head -n 40 >&2 || true
  fail "compilation failed, see $out_dir/compile.log"
fi
echo "compiled in $((SECONDS - start)) s, window $window cycles"

# shift
status=0
vvp -n "$out_dir/scan.vvp" +window="$window" +expected="$expected" >"$out_dir/scan.log" 2>&1 || status=$?
grep -v '\$finish called' "$out_dir/scan.log" || true
verdict=$(grep '^SCAN ' "$out_dir/scan.log" | tail -n 1 || true)

echo "run time $((SECONDS - start)) s, logs in $out_dir"
if [ "$status" -ne 0 ] || [[ "$verdict" != "SCAN PASS "* ]]; then
  echo "SCAN FAIL $source: the simulation did not pass"
  exit 1
fi
if [ "$traced" != pass ]; then
  echo "SCAN FAIL $source: the chains do not trace cleanly in the netlists"
  exit 1
fi
echo "SCAN PASS $source"
