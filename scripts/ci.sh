#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
log=build/ci
mkdir -p "$log"
passed=0
failed=0
missed=()

step() {
  local name="$1"
  shift
  local start=$SECONDS
  if "$@" >"$log/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL  $name  $((SECONDS - start)) s  (build/ci/$name.log)"
    tail -n 25 "$log/$name.log" | sed 's/^/      /'
  fi
}


step model python3 model/test_model.py
step slice-function signoff run signoff/pqd_slice.toml --only lock,design,bench,coverage,mutants -j 8
step top-function signoff run signoff/pqd_top.toml --only lock,design,bench,coverage,mutants -j 8
step grade-designs make check-grade-designs
step slice-bench-1200 signoff run signoff/pqd_slice.toml -D grade=-1200 --only design,bench -j 8 --out build/ci/slice-bench-1200
step top-bench-1200 signoff run signoff/pqd_top.toml -D grade=-1200 --only design,bench -j 8 --out build/ci/top-bench-1200
step revision-b-source make revision-b-source revision-b-diff check-revision-b-designs
step top-b-bench signoff run signoff/pqd_top_b.toml --only design,bench -j 8 --out build/ci/top-b-bench
step slice-place make ci-slice THREADS="$threads"
step slice-floorplan-check make check-floorplan THREADS="$threads"
step slice-spares make check-spares-placed THREADS="$threads"
step xcheck make xcheck
step reset-skew make reset-skew
step slice-early signoff run signoff/pqd_slice.toml --early build/pqd_slice/3_place.odb
step top-synth make top-synth THREADS="$threads"
step top-early signoff run signoff/pqd_top.toml --early build/pqd_top/1_synth.v

echo
[ "$failed" -eq 0 ] || echo "missed: ${missed[*]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
