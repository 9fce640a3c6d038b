#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

figures="$FIGURES_DIR"
work="$FIGURES_WORK_DIR"
# The 1.2 GHz grade's constraints have no default, so a run without them
# stops before any session starts.
top_func_1200_sdc="${TOP_FUNC_1200_SDC:?must name the top constraints of mode func at the 1.2 GHz grade}"
slice_func_1200_sdc="${SLICE_FUNC_1200_SDC:?must name the slice constraints of mode func at the 1.2 GHz grade}"
mkdir -p "$figures" "$work"
failed=()
start=$SECONDS

# per level: utilization, channels, SLVT share
for level in slice top; do
  if [ "$level" = slice ]; then db="$SLICE_DB"; else db="$TOP_DB"; fi
  step=$SECONDS
  rm -f "$work/floorplan_$level.txt" "$work/cells_$level.txt"
  if LEVEL=$level DB="$db" FIGURE_FILE="$work/floorplan_$level.txt" \
    CELL_FILE="$work/cells_$level.txt" SLICE_CELL_FILE="$work/cells_slice.txt" \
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

# flat timing, a session for each mode, grade and corner
# At most four sessions of one thread each run at once, so the two of the
# 1.2 GHz grade run as a second wave.
sessions="$work/flat"
mkdir -p "$sessions"
rm -f "$sessions"/*.txt "$sessions"/*.sdc
declare -A pids

start_session() {
  local mode=$1 grade=$2 corner=$3 top_sdc=$4 slice_sdc=$5
  local code top_spef_name slice_spef_name
  if [ "$corner" = slow ]; then code=SS; else code=FF; fi
  top_spef_name="TOP_SPEF_$code"
  slice_spef_name="SLICE_SPEF_$code"
  MODE=$mode GRADE=$grade CORNER=$corner SESSION_DIR="$sessions" TOP_SDC="$top_sdc" SLICE_SDC="$slice_sdc" \
    TOP_SPEF="${!top_spef_name}" SLICE_SPEF="${!slice_spef_name}" \
    "$STA" -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl >"$sessions/$mode${grade}_$code.log" 2>&1 &
  pids[$mode${grade}_$code]=$!
}

finish_session() {
  local session=$1
  if wait "${pids[$session]}"; then
    echo "pass  flat timing $session  $(grep -o '[0-9]* s$' "$sessions/$session.log" | tail -n 1)"
  else
    failed+=("flat_$session")
    grep '^FAIL' "$sessions/$session.log" | sed 's/^/      /'
    tail -n 3 "$sessions/$session.log" | grep -i error | sed 's/^/      /'
    echo "FAIL  flat timing $session  $(grep -o '[0-9]* s$' "$sessions/$session.log" | tail -n 1)  ($sessions/$session.log)"
  fi
}

for corner in slow fast; do
  start_session func "" $corner "$TOP_FUNC_SDC" "$SLICE_FUNC_SDC"
  start_session shift "" $corner "$TOP_SHIFT_SDC" "$SLICE_SHIFT_SDC"
done
for session in func_SS func_FF shift_SS shift_FF; do
  finish_session $session
done

for corner in slow fast; do
  start_session func -1200 $corner "$top_func_1200_sdc" "$slice_func_1200_sdc"
done
for session in func-1200_SS func-1200_FF; do
  finish_session $session
done
echo "flat timing sessions  $((SECONDS - start)) s since the start"

# clk period as each session read it
clock_period() {
  local written
  for written in "$sessions/$1_SS.sdc" "$sessions/$1_FF.sdc"; do
    if [ -s "$written" ]; then
      grep -o -m 1 'create_clock -name clk -period [0-9.]*' "$written" | awk '{print "clk period", $NF + 0, "ps"}'
      return
    fi
  done
  echo "clk period not read, since no session wrote its constraints"
}

{
  echo "Flat timing of pqd_top with eight copies of pqd_slice"
  echo "netlists $TOP_NETLIST, $SLICE_NETLIST"
  echo "parasitics at SS $TOP_SPEF_SS, $SLICE_SPEF_SS"
  echo "parasitics at FF $TOP_SPEF_FF, $SLICE_SPEF_FF"
  echo "func       1.125 GHz grade, $(clock_period func), constraints $TOP_FUNC_SDC, $SLICE_FUNC_SDC"
  echo "func-1200  1.2 GHz grade, $(clock_period func-1200), constraints $top_func_1200_sdc, $slice_func_1200_sdc"
  echo "shift      scan shift at both grades, $(clock_period shift), constraints $TOP_SHIFT_SDC, $SLICE_SHIFT_SDC"
  for session in func_SS func_FF shift_SS shift_FF func-1200_SS func-1200_FF; do
    if [ -s "$sessions/$session.parasitics.txt" ]; then
      cat "$sessions/$session.parasitics.txt"
    fi
    if [ -s "$sessions/$session.timing.txt" ]; then
      cat "$sessions/$session.timing.txt"
    else
      echo "${session/_/ }  FAIL  no figures, see $sessions/$session.log"
    fi
    if [[ $session == shift_* ]]; then
      if [ -s "$sessions/$session.scan_en.summary.txt" ]; then
        cat "$sessions/$session.scan_en.summary.txt"
      else
        echo "${session/_/ }  FAIL  no scan_en paths, see $sessions/$session.log"
      fi
    fi
  done
} >"$figures/flat_timing.txt"

{
  echo "Clock clk across the hierarchy in mode func"
  echo "No clock arrival depends on the period, so these figures hold at both grades, 1.125 GHz and 1.2 GHz."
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
