#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

usage() {
  echo "usage: tests/reset/run.sh [--rtl DIR] [--stage HIERARCHICAL_NAME] [--out DIR] [--seed N] [--resets N]" \
    "[--jobs N]" >&2
  exit 2
}

rtl_dir=rtl
stage=dut.u_reset_sync.first_stage
out_dir=build/reset_skew
seed=1
resets=32
jobs=3
while [ $# -gt 0 ]; do
  [ $# -ge 2 ] || usage
  case "$1" in
    --rtl) rtl_dir="$2" ;;
    --stage) stage="$2" ;;
    --out) out_dir="$2" ;;
    --seed) seed="$2" ;;
    --resets) resets="$2" ;;
    --jobs) jobs="$2" ;;
    *) usage ;;
  esac
  shift 2
done

source="RTL in $rtl_dir, TREADY stage $stage"

fail() {
  echo "reset skew: $1" >&2
  echo "RESET SKEW FAIL $source: $1"
  exit 1
}

[[ "$stage" =~ ^[A-Za-z_][A-Za-z0-9_.]*$ ]] || fail "the stage must be a plain hierarchical name"
[[ "$seed" =~ ^[0-9]+$ ]] || fail "the seed must be a number"
[[ "$resets" =~ ^[0-9]+$ ]] && [ "$resets" -gt 0 ] || fail "the reset count must be a positive number"
[[ "$jobs" =~ ^[0-9]+$ ]] && [ "$jobs" -gt 0 ] || fail "the job count must be a positive number"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
[ -d "$rtl_dir" ] || fail "missing $rtl_dir"
stdcell_dir="$FLOW_HOME/platforms/asap7/verilog/stdcell"
design=("$rtl_dir"/*.sv)
platform_models=("$stdcell_dir/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$stdcell_dir/asap7sc7p5t_SIMPLE_RVT_TT_201020.v")
for file in tests/reset/pqd_reset_skew_tb.sv tb/pqd_top_ports.svh tb/models/fakeram_256x64.sv tests/scan/flavours.py \
    "${design[@]}" "${platform_models[@]}"; do
  [ -f "$file" ] || fail "missing $file"
done
for tool in python3 iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
mkdir -p "$out_dir"
start=$SECONDS

# cell models
# The RTL instantiates the platform's clock gate and tie cells, which the
# scan check's generator writes in every flavour from the RVT models.
python3 tests/scan/flavours.py "$out_dir/cells.v" "${platform_models[@]}" >"$out_dir/cells.log" 2>&1 \
  || fail "the cell models could not be written, see $out_dir/cells.log"

# compile
# Icarus reports the models' edge-sensitive ifnone paths and some constant
# selects in always_comb as unsupported, which a zero-delay run does not use.
if ! iverilog -g2012 -DTREADY_STAGE="$stage" -o "$out_dir/reset_skew.vvp" -s pqd_reset_skew_tb \
    tests/reset/pqd_reset_skew_tb.sv tb/models/fakeram_256x64.sv "${design[@]}" -l "$out_dir/cells.v" \
    >"$out_dir/compile.log" 2>&1; then
  grep -v 'sorry:' "$out_dir/compile.log" | head -n 40 >&2 || true
  fail "compilation failed, see $out_dir/compile.log"
fi

# cases side by side, at most --jobs at once
cases=(unforced fall_late rise_late settling)
for case_name in "${cases[@]}"; do
  rm -f "$out_dir/$case_name.log" "$out_dir/$case_name.status"
done
for case_name in "${cases[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n || true
  done
  plusargs=(+seed="$seed" +resets="$resets")
  [ "$case_name" = unforced ] || plusargs+=(+"$case_name")
  (
    status=0
    vvp -n "$out_dir/reset_skew.vvp" "${plusargs[@]}" >"$out_dir/$case_name.log" 2>&1 || status=$?
    echo "$status" >"$out_dir/$case_name.status"
  ) &
done
wait

failed=0
for case_name in "${cases[@]}"; do
  log="$out_dir/$case_name.log"
  status=$(cat "$out_dir/$case_name.status" 2>/dev/null || echo missing)
  grep -v '\$finish called' "$log" 2>/dev/null | sed "s/^/$case_name: /" || true
  verdict=$(grep -v '\$finish called' "$log" 2>/dev/null | tail -n 1 || true)
  if [ "$status" != 0 ] || [[ "$verdict" != "RESET SKEW PASS "* ]]; then
    [ "$status" = 0 ] || echo "$case_name: vvp exit status $status"
    failed=$((failed + 1))
  fi
done

echo "run time $((SECONDS - start)) s, logs in $out_dir"
if [ "$failed" -ne 0 ]; then
  echo "RESET SKEW FAIL $source: $failed of ${#cases[@]} cases failed"
  exit 1
fi
echo "RESET SKEW PASS $source: ${#cases[@]} cases of $resets resets"
