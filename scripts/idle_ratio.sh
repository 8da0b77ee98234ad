#!/bin/bash
# Idle power against the sustained workload
set -u

work=${OWN_WORK:-build/own/idle_ratio}
flow=${OWN_FLOW:-build/flow}
cells=${OWN_CELLS_F:-}
tt_libs=${OWN_TT_LIBS:-}
limit=${IDLE_LIMIT_PCT:-15}
sdc=${IDLE_SDC:-constraints/streamer.sdc}
seed=${IDLE_SEED:-1}
simulator=${SIM_RUN:-tools/sim.sh}
grade=${CORE_GRADE_MHZ:-}
period_ps=${IDLE_PERIOD_PS:-}

fail() {
  echo "idle: FAIL${grade:+ at $grade MHz}, $*"
  exit 1
}

[ -n "$cells" ] && [ -r "$cells" ] || fail "no cell model list (OWN_CELLS_F)"
[ -n "$tt_libs" ] || fail "no typical Liberty (OWN_TT_LIBS)"
[ -n "$grade" ] || fail "no grade of the core clock (CORE_GRADE_MHZ)"
[[ "$period_ps" =~ ^[1-9][0-9]*$ ]] || fail "no core period in ps for the bench (IDLE_PERIOD_PS)"
period_ns=$(awk -v ps="$period_ps" 'BEGIN { printf "%.3f", ps / 1000 }')
command -v sta > /dev/null || fail "sta not found"

# Take each level's latest netlist: final, then placed, then synthesized
latest() {
  for stage in 6_final 3_place 1_synth; do
    if [ -r "$flow/$1/$stage.v" ]; then
      echo "$flow/$1/$stage.v"
      return
    fi
  done
}
top=${IDLE_TOP_NETLIST:-$(latest streamer)}
slice=${IDLE_SLICE_NETLIST:-$(latest slice)}
[ -n "$top" ] || fail "no netlist of the top in $flow/streamer"
[ -n "$slice" ] || fail "no netlist of the slice in $flow/slice"

# Copy the inputs, so that a flow running meanwhile cannot mix two layouts
rm -rf "$work"
mkdir -p "$work"
cp "$top" "$work/streamer.v" || fail "cannot copy $top"
cp "$slice" "$work/slice.v" || fail "cannot copy $slice"

# Parasitics come with the final netlists, or as given
top_spef=""
slice_spef=""
for level in streamer slice; do
  if [ $level = streamer ]; then netlist=$top; spef=${IDLE_TOP_SPEF:-}; else netlist=$slice; spef=${IDLE_SLICE_SPEF:-}; fi
  if [ -z "$spef" ] && [ "$(basename "$netlist")" = 6_final.v ]; then
    spef=${netlist%.v}.spef
  fi
  if [ -n "$spef" ]; then
    cp "$spef" "$work/$level.spef" || fail "cannot copy $spef"
    [ $level = streamer ] && top_spef=$work/$level.spef || slice_spef=$work/$level.spef
  fi
done
echo "idle: $grade MHz grade, core_clk at $period_ns ns in the bench"
echo "idle: top $top, slice $slice"
if [ -z "$top_spef" ] || [ -z "$slice_spef" ]; then
  echo "idle: without parasitics on every level, so the figures are estimates"
fi

sources=(-f "$cells" tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv "$work/slice.v" "$work/streamer.v"
  tb/streamer_model_pkg.sv tb/streamer_tb.sv)
for file in tb/models/fakeram_256x128.sv tb/models/fakeram_256x64.sv tb/streamer_model_pkg.sv tb/streamer_tb.sv; do
  [ -r "$file" ] || fail "missing $file"
done

# Run the workload on the netlists for the window times
echo "idle: workload run on the netlists, log $work/workload.log"
$simulator -log "$work/workload.log" -netlist -random-start "$seed" -top streamer_tb "${sources[@]}" +test=workload \
  +period_ns=$period_ns
status=$?
grep -q '^BENCH PASS' "$work/workload.log" && [ $status -eq 0 ] \
  || { tail -5 "$work/workload.log"; fail "the workload run failed on the netlists (status $status)"; }
figure() {
  awk -v name="$1" '$1 == "FIGURE" && $2 == name { print $3; found = 1 } END { exit !found }' "$work/workload.log"
}
sustained_start=$(figure sustained_start_ns) || fail "no sustained_start_ns in the workload run"
sustained_end=$(figure sustained_end_ns) || fail "no sustained_end_ns in the workload run"
idle_start=$(figure idle_start_ns) || fail "no idle_start_ns in the workload run"
idle_end=$(figure idle_end_ns) || fail "no idle_end_ns in the workload run"
echo "idle: sustained window $sustained_start to $sustained_end ns, idle window $idle_start to $idle_end ns"

# Dump both windows side by side; the same seed repeats the run up to each window
for window in sustained idle; do
  if [ $window = sustained ]; then from=$sustained_start; to=$sustained_end; else from=$idle_start; to=$idle_end; fi
  echo "idle: $window window dump, log $work/$window.log"
  $simulator -log "$work/$window.log" -netlist -random-start "$seed" -top streamer_tb -top power_window \
    "${sources[@]}" tests/power_window.sv +test=workload +period_ns=$period_ns \
    +window_from_ns=$from +window_to_ns=$to +window_file=$work/$window.vcd &
done
wait
for window in sustained idle; do
  grep -q '^power_window: .* window ends' "$work/$window.log" || { tail -5 "$work/$window.log"; fail "the $window dump did not finish"; }
  if grep -q '^ERROR' "$work/$window.log"; then
    grep -m 3 '^ERROR' "$work/$window.log"
    fail "the bench reported errors before the end of the $window window"
  fi
  [ -s "$work/$window.vcd" ] || fail "no activity in $work/$window.vcd"
done

# Power of both windows at the typical corner
echo "idle: power, log $work/power.log"
IDLE_TOP_NETLIST=$work/streamer.v IDLE_SLICE_NETLIST=$work/slice.v IDLE_TOP_SPEF=$top_spef IDLE_SLICE_SPEF=$slice_spef \
  IDLE_TT_LIBS="$tt_libs" IDLE_SDC=$sdc IDLE_SUSTAINED_VCD=$work/sustained.vcd IDLE_IDLE_VCD=$work/idle.vcd \
  IDLE_LIMIT_PCT=$limit IDLE_PERIOD_PS=$period_ps sta -no_splash -exit scripts/idle_ratio.tcl > "$work/power.log" 2>&1
status=$?
grep '^idle: \|^FIGURE ' "$work/power.log"
[ $status -eq 0 ] && grep -q '^idle: pass' "$work/power.log" || fail "see $work/power.log"

# Keep the dumps only while they are needed
rm -f "$work/sustained.vcd" "$work/idle.vcd"
echo "idle: PASS at $grade MHz"
