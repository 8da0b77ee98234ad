#!/bin/bash
# Pointer memories idle without an access, on the RTL and against sign-off's surviving mutant
set -u
cd "$(dirname "$0")/../.."

work=build/pointer_idle
simulator=${SIM_RUN:-tools/sim.sh}
limit=${POINTER_IDLE_LIMIT_S:-300}
monitor=tests/pointer_idle/monitor.sv
mutant=tests/cases/pointer_idle/read_valid_stuck_high.sed
tests="+test=power_up +test=clear"
check=pointer_idle
source tests/runner.sh

# Check the inputs
for file in "$simulator" "$monitor" "$mutant" tb/streamer_tb.f tb/streamer_tb.sv rtl/top/streamer.sv; do
  [ -r "$file" ] || fail "missing $file"
done
runner_start "$@"

# Copy the RTL and the bench with the monitor before the bench's last line, and list them
copy_design() {
  local design=$1 copy=$work/$1 last
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl" && cp -r tb "$copy/tb" || fail "cannot copy the sources to $copy"
  last=$(grep -n '^endmodule' tb/streamer_tb.sv | tail -1 | cut -d: -f1)
  [ -n "$last" ] || fail "no endmodule in tb/streamer_tb.sv"
  { head -n $((last - 1)) tb/streamer_tb.sv; cat "$monitor"; tail -n +"$last" tb/streamer_tb.sv; } > "$copy/tb/streamer_tb.sv"
  grep -q 'pointer_idle_enables++' "$copy/tb/streamer_tb.sv" || fail "no monitor in the copy of the bench"
  sed "s#^#$copy/#" tb/streamer_tb.f > "$copy.f"
}

# Run one test on a copy and print its verdict: pass, caught (the monitor's error) or broken
run() {
  local design=$1 test=$2 log status
  log=$work/$design.${test#+test=}.log
  timeout -k 10 "$limit" "$simulator" -log "$log" -f "$work/$design.f" "$test" +period_ns=0.889
  status=$?
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "time-out"
  elif [ ! -r "$log" ]; then
    echo "none"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] \
       && grep -aq '^pointer_idle: 0 enables' "$log"; then
    echo "pass"
  elif [ $status -ne 0 ] && grep -aq 'pointer_idle: pointer memory enabled' "$log"; then
    echo "caught"
  else
    echo "broken (exit $status)"
  fi
}

copy_design rtl
copy_design mutant
sed -i -f "$mutant" "$work/mutant/rtl/top/streamer.sv" || fail "$mutant does not apply"
changed=$(diff rtl/top/streamer.sv "$work/mutant/rtl/top/streamer.sv" | grep -c '^>')
[ "$changed" -eq 1 ] || fail "$mutant changed $changed lines of the top, expected 1"
echo "pointer_idle: mutant, $(diff rtl/top/streamer.sv "$work/mutant/rtl/top/streamer.sv" | grep '^>' | sed 's/^> *//')"

# Expect every test to pass on the RTL and to be caught on the mutant
bad=0
for test in $tests; do
  for entry in rtl:pass mutant:caught; do
    design=${entry%%:*}
    verdict=$(run "$design" "$test")
    echo "pointer_idle: $design ${test#+test=}, $verdict"
    grep -a 'pointer_idle: ' "$work/$design.${test#+test=}.log" 2> /dev/null | head -2 | sed 's/^/pointer_idle:   /'
    [ "$verdict" = "${entry#*:}" ] || bad=$((bad + 1))
  done
done
[ $bad -eq 0 ] || fail "$bad runs ended otherwise than expected, logs in $work"
echo "pointer_idle: PASS, the RTL keeps the pointer memories idle without an access, and the mutant is caught"
