#!/bin/bash
# Root clock gates of the slices closed while idle, on the RTL and against sign-off's surviving mutants
set -u
cd "$(dirname "$0")/../.."

work=build/root_gate_idle
simulator=${SIM_RUN:-tools/sim.sh}
limit=${ROOT_GATE_IDLE_LIMIT_S:-300}
monitor=tests/root_gate_idle/monitor.sv
mutants="tests/cases/root_gate_idle/root_gate_open.sed tests/cases/root_gate_idle/command_valid_stuck_high.sed"
tests="+test=power_up +test=workload"
slices=4

# A command sampled at edge E leaves its last group after edge E+5+GROUPS-1, and out_valid and
# busy clear on the next two edges, so the root gate has no reason to open GROUPS+7 edges after
# the last command. One edge of margin is added, and 8 groups give 16.
quiet_edges=16

# Fewer idle edges than this in a slice would leave the check without a stretch to judge
least_idle_edges=40

check=root_gate_idle
source tests/runner.sh

# Check the inputs
for file in "$simulator" "$monitor" $mutants tb/streamer_tb.f tb/streamer_tb.sv rtl/slice/slice.sv; do
  [ -r "$file" ] || fail "missing $file"
done
runner_start "$@"

# Copy the RTL and the bench with a monitor on each slice before the bench's last line, and list them
copy_design() {
  local design=$1 copy=$work/$1 last slice
  mkdir -p "$copy"
  cp -r rtl "$copy/rtl" && cp -r tb "$copy/tb" || fail "cannot copy the sources to $copy"
  last=$(grep -n '^endmodule' tb/streamer_tb.sv | tail -1 | cut -d: -f1)
  [ -n "$last" ] || fail "no endmodule in tb/streamer_tb.sv"
  {
    head -n $((last - 1)) tb/streamer_tb.sv
    echo "  // Own check root_gate_idle"
    for slice in $(seq 0 $((slices - 1))); do
      echo "  root_gate_monitor #(.SLICE($slice), .QUIET_EDGES($quiet_edges)) root_gate_monitor$slice ("
      echo "    .core_clk   (dut.u_slice$slice.core_clk),"
      echo "    .core_rst_n (dut.u_slice$slice.core_rst_n),"
      echo "    .cmd_valid  (dut.u_slice$slice.cmd_valid),"
      echo "    .wr_valid   (dut.u_slice$slice.wr_valid),"
      echo "    .gated_clk  (dut.u_slice$slice.pipeline_clock)"
      echo "  );"
    done
    tail -n +"$last" tb/streamer_tb.sv
  } > "$copy/tb/streamer_tb.sv"
  [ "$(grep -c '^  root_gate_monitor ' "$copy/tb/streamer_tb.sv")" -eq $slices ] || fail "no monitors in the copy of the bench"
  { echo "$monitor"; sed "s#^#$copy/#" tb/streamer_tb.f; } > "$copy.f"
}

# Run one test on a copy and print its verdict: pass, caught (the monitor's error) or broken
run() {
  local design=$1 test=$2 log status summaries quiet idle
  log=$work/$design.${test#+test=}.log
  timeout -k 10 "$limit" "$simulator" -log "$log" -f "$work/$design.f" "$test" +period_ns=0.889
  status=$?
  summaries=$(grep -a -c '^root_gate_idle: slice [0-9], ' "$log" 2> /dev/null)
  quiet=$(grep -a '^root_gate_idle: slice [0-9], ' "$log" 2> /dev/null | grep -c ', 0 root clock pulses on them,')
  idle=$(grep -a '^root_gate_idle: slice [0-9], ' "$log" 2> /dev/null \
    | awk -v least=$least_idle_edges '$4 + 0 >= least' | wc -l)
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    echo "time-out"
  elif [ ! -r "$log" ]; then
    echo "none"
  elif [ "$summaries" -ne $slices ] || [ "$idle" -ne $slices ]; then
    echo "broken (exit $status, $summaries summaries, $idle slices with $least_idle_edges idle edges)"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] && [ "$quiet" -eq $slices ]; then
    echo "pass"
  elif [ $status -ne 0 ] && grep -aq 'root_gate_idle: slice [0-9] root clock pulses at' "$log"; then
    echo "caught"
  else
    echo "broken (exit $status)"
  fi
}

copy_design rtl
designs=rtl:pass
for mutant in $mutants; do
  name=$(basename "$mutant" .sed)
  copy_design "$name"
  sed -i -f "$mutant" "$work/$name/rtl/slice/slice.sv" || fail "$mutant does not apply"
  changed=$(diff rtl/slice/slice.sv "$work/$name/rtl/slice/slice.sv" | grep -c '^>')
  [ "$changed" -eq 1 ] || fail "$mutant changed $changed lines of the slice, expected 1"
  echo "root_gate_idle: mutant $name, $(diff rtl/slice/slice.sv "$work/$name/rtl/slice/slice.sv" | grep '^>' | sed 's/^> *//')"
  designs="$designs $name:caught"
done

# Expect every test to pass on the RTL and to be caught on each mutant
bad=0
for test in $tests; do
  for entry in $designs; do
    design=${entry%%:*}
    start=$(date +%s)
    verdict=$(run "$design" "$test")
    echo "root_gate_idle: $design ${test#+test=}, $verdict in $(( $(date +%s) - start )) s"
    grep -a 'root_gate_idle: ' "$work/$design.${test#+test=}.log" 2> /dev/null | grep -av ', 0 root clock pulses on them,' \
      | head -2 | sed 's/^/root_gate_idle:   /'
    grep -a '^root_gate_idle: slice 0, ' "$work/$design.${test#+test=}.log" 2> /dev/null | sed 's/^/root_gate_idle:   /'
    [ "$verdict" = "${entry#*:}" ] || bad=$((bad + 1))
  done
done
[ $bad -eq 0 ] || fail "$bad runs ended otherwise than expected, logs in $work"
echo "root_gate_idle: PASS, the RTL keeps each slice's root clock stopped while idle, and both mutants are caught"
