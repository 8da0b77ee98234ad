#!/bin/bash
# Lockstep of the slices against mutants of one slice
set -u
cd "$(dirname "$0")/../.."

work=build/lockstep
simulator=${SIM_RUN:-tools/sim.sh}
limit=${LOCKSTEP_LIMIT_S:-300}
check=lockstep
source tests/runner.sh

# Each case changes the output stage of one slice: slice number and sed script
cases="3:tests/cases/lockstep/slice3_out_valid_reset_inverted.sed 1:tests/cases/lockstep/slice1_out_valid_stuck_low.sed"

# Check the inputs
for file in "$simulator" tb/streamer_tb.f rtl/slice/slice.sv rtl/slice/output_stage.sv rtl/top/streamer.sv; do
  [ -r "$file" ] || fail "missing $file"
done
for item in $cases; do
  [ -r "${item#*:}" ] || fail "missing ${item#*:}"
done
runner_start "$@"

# Run the power-up test on a list of sources and print its verdict
run() {
  local name=$1 list=$2 log status
  log=$work/$name.log
  timeout "$limit" "$simulator" -log "$log" -f "$list" +test=power_up +period_ns=0.889
  status=$?
  if [ $status -eq 124 ]; then
    echo "time-out"
  elif [ ! -r "$log" ]; then
    echo "none"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "pass"
  elif grep -aqi 'assert' "$log" && grep -aq 'streamer.sv' "$log"; then
    echo "assertion"
  else
    echo "broken"
  fi
}

# Expect a pass on the RTL
verdict=$(run rtl tb/streamer_tb.f)
echo "lockstep: RTL, $verdict"
[ "$verdict" = pass ] || fail "the RTL run ended as $verdict, log $work/rtl.log"

# Give one slice a mutated output stage of its own, and expect the lockstep assertion to fire
bad=0
for item in $cases; do
  slice=${item%%:*}
  script=${item#*:}
  name=$(basename "$script" .sed)
  copy=$work/$name
  cp -r rtl "$copy" || fail "cannot copy the RTL"
  sed -e 's/^module output_stage\b/module output_stage_mutant/' rtl/slice/output_stage.sv \
    | sed -f "$script" > "$copy/slice/output_stage_mutant.sv" || fail "$script does not apply"
  changed=$(diff rtl/slice/output_stage.sv "$copy/slice/output_stage_mutant.sv" | grep -c '^>')
  [ "$changed" -eq 2 ] || fail "$script changed $((changed - 1)) lines of the output stage, expected 1"
  sed -e 's/^module slice\b/module slice_mutant/' -e 's/^  output_stage outputs (/  output_stage_mutant outputs (/' \
    rtl/slice/slice.sv > "$copy/slice/slice_mutant.sv"
  sed -i "s/^  slice u_slice$slice (/  slice_mutant u_slice$slice (/" "$copy/top/streamer.sv"
  grep -q "^  slice_mutant u_slice$slice (" "$copy/top/streamer.sv" || fail "no slice $slice in the copy of the top"
  grep -q "^  output_stage_mutant outputs (" "$copy/slice/slice_mutant.sv" || fail "no output stage in the copy of the slice"
  { sed "s#^rtl/#$copy/#" tb/streamer_tb.f | sed "s#^$copy/slice/slice.sv\$#&\n$copy/slice/output_stage_mutant.sv\n$copy/slice/slice_mutant.sv#"; } > "$copy.f"
  verdict=$(run "$name" "$copy.f")
  echo "lockstep: slice $slice, $name, $verdict"
  grep -a -m2 -i 'assert' "$work/$name.log" | sed 's/^/lockstep:   /'
  [ "$verdict" = assertion ] || bad=$((bad + 1))
done
[ $bad -eq 0 ] || fail "$bad mutants not caught by the lockstep assertion, logs in $work"
echo "lockstep: PASS, the RTL passes and the lockstep assertion catches both mutants"
