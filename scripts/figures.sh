#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

figures="$FIGURES_DIR"
work="$FIGURES_WORK_DIR"
mkdir -p "$figures" "$work"
failed=()
start=$SECONDS

# per level: utilization, channels, SLVT share
for level in slice top; do
  if [ "$level" = slice ]; then db="$SLICE_DB"; else db="$TOP_DB"; fi
  step=$SECONDS
  rm -f "$work/floorplan_$level.txt"
  if LEVEL=$level DB="$db" FIGURE_FILE="$work/floorplan_$level.txt" \
    "$OPENROAD" -no_init -no_splash -threads 1 -exit scripts/floorplan_figures.tcl >"$work/floorplan_$level.log" 2>&1; then
    echo "pass  floorplan $level  $((SECONDS - step)) s"
  else
    failed+=("floorplan_$level")
    grep '^FAIL' "$work/floorplan_$level.log" | sed 's/^/      /'
    echo "FAIL  floorplan $level  $((SECONDS - step)) s  ($work/floorplan_$level.log)"
  fi
done
{
  echo "Utilization, channels and SLVT share, from $SLICE_DB and $TOP_DB"
  for level in slice top; do
    if [ -s "$work/floorplan_$level.txt" ]; then
      cat "$work/floorplan_$level.txt"
    else
      echo "$level  FAIL  no figures, see $work/floorplan_$level.log"
    fi
  done
} >"$figures/floorplan.txt"

# flat timing, a session for each mode and corner
# Four sessions of one thread each run at once.
sessions="$work/flat"
mkdir -p "$sessions"
rm -f "$sessions"/*.txt
declare -A pids
for mode in func shift; do
  if [ "$mode" = func ]; then top_sdc="$TOP_FUNC_SDC"; slice_sdc="$SLICE_FUNC_SDC"; else top_sdc="$TOP_SHIFT_SDC"; slice_sdc="$SLICE_SHIFT_SDC"; fi
  for corner in slow fast; do
    if [ "$corner" = slow ]; then code=SS; else code=FF; fi
    top_spef_name="TOP_SPEF_$code"
    slice_spef_name="SLICE_SPEF_$code"
    MODE=$mode CORNER=$corner SESSION_DIR="$sessions" TOP_SDC="$top_sdc" SLICE_SDC="$slice_sdc" \
      TOP_SPEF="${!top_spef_name}" SLICE_SPEF="${!slice_spef_name}" \
      "$STA" -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$sessions/${mode}_$code.log" 2>&1 &
    pids[${mode}_$code]=$!
  done
done
for session in func_SS func_FF shift_SS shift_FF; do
  if wait "${pids[$session]}"; then
    echo "pass  flat timing $session  $(grep -o '[0-9]* s$' "$sessions/$session.log" | tail -n 1)"
  else
    failed+=("flat_$session")
    grep '^FAIL' "$sessions/$session.log" | sed 's/^/      /'
    tail -n 3 "$sessions/$session.log" | grep -i error | sed 's/^/      /'
    echo "FAIL  flat timing $session  $(grep -o '[0-9]* s$' "$sessions/$session.log" | tail -n 1)  ($sessions/$session.log)"
  fi
done
echo "flat timing sessions  $((SECONDS - start)) s since the start"

{
  echo "Flat timing of pqd_top with eight copies of pqd_slice"
  echo "netlists $TOP_NETLIST, $SLICE_NETLIST"
  echo "parasitics at SS $TOP_SPEF_SS, $SLICE_SPEF_SS"
  echo "parasitics at FF $TOP_SPEF_FF, $SLICE_SPEF_FF"
  for session in func_SS func_FF shift_SS shift_FF; do
    if [ -s "$sessions/$session.parasitics.txt" ]; then
      cat "$sessions/$session.parasitics.txt"
    fi
    if [ -s "$sessions/$session.timing.txt" ]; then
      cat "$sessions/$session.timing.txt"
    else
      echo "${session/_/ }  FAIL  no figures, see $sessions/$session.log"
    fi
  done
} >"$figures/flat_timing.txt"

{
  echo "Clock clk across the hierarchy in mode func"
  for session in func_SS func_FF; do
    if [ -s "$sessions/$session.clock.txt" ]; then
      cat "$sessions/$session.clock.txt"
    else
      echo "${session#func_}  FAIL  no figures, see $sessions/$session.log"
    fi
  done
} >"$figures/clock_tree.txt"

echo
cat "$figures/floorplan.txt" "$figures/flat_timing.txt" "$figures/clock_tree.txt"
echo
echo "figures in $figures, $((SECONDS - start)) s"
if [ ${#failed[@]} -gt 0 ]; then
  echo "failed: ${failed[*]}"
  exit 1
fi
