#!/bin/bash
# Counter carry and wrap against counters with bit 26 stuck
set -u
cd "$(dirname "$0")/../.."

work=build/count_wrap
bench=tests/count_wrap_tb.sv
cases=tests/cases/count_wrap
simulator=${SIM_RUN:-tools/sim.sh}
limit=${COUNT_WRAP_LIMIT_S:-120}
check=count_wrap
source tests/runner.sh

# Check the inputs
for file in "$bench" "$simulator" tb/streamer_tb.f rtl/top/load_port.sv rtl/top/core_control.sv \
            "$cases/load_count_bit26_low.sed" "$cases/flip_count_bit26_low.sed"; do
  [ -r "$file" ] || fail "missing $file"
done
runner_start "$@"

# Copy the RTL for one design and list its sources with the bench in place of the streamer bench
copy_design() {
  local design=$1 list
  list=$work/$design.f
  cp -r rtl "$work/$design" || fail "cannot copy the RTL to $work/$design"
  sed -e "s#^rtl/#$work/$design/#" -e "s#^tb/streamer_tb.sv\$#$bench#" tb/streamer_tb.f > "$list"
  grep -q "^$bench\$" "$list" || fail "no $bench in $list"
  grep -q "^$work/$design/top/load_port.sv\$" "$list" || fail "no load port source in $list"
  ! grep -q "^rtl/" "$list" || fail "$list still names rtl/"
}

# Apply one mutant and check that it changed exactly the counter's increment
mutate() {
  local design=$1 patch=$2 file=$3 statement=$4 line changes
  copy_design "$design"
  line=$(grep -n -F "$statement" "rtl/$file" | cut -d: -f1)
  [ "$(echo "$line" | wc -w)" -eq 1 ] || fail "rtl/$file has no single line '$statement'"
  sed -i -f "$patch" "$work/$design/$file" || fail "$patch does not apply"
  changes=$(diff "rtl/$file" "$work/$design/$file" | grep -v '^[<>-]')
  [ "$changes" = "${line}c${line}" ] || fail "$patch changed '${changes:-nothing}' in rtl/$file, expected line $line alone"
  echo "count_wrap: $design changes rtl/$file:$line to '$(sed -n "${line}p" "$work/$design/$file" | sed 's/^ *//')'"
}

copy_design rtl
mutate load_bit26 "$cases/load_count_bit26_low.sed" top/load_port.sv "word_count <= word_count + 32'd1;"
mutate flip_bit26 "$cases/flip_count_bit26_low.sed" top/core_control.sv "flip_count <= flip_count + 32'd1;"

# Run one design and print its verdict
run() {
  local design=$1 counter=$2 log status start seconds verdict
  log=$work/$design.log
  start=$(date +%s.%N)
  timeout -k 10 "$limit" "$simulator" -log "$log" -top count_wrap_tb -f "$work/$design.f"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict="timed out after $limit s"
  elif [ ! -r "$log" ]; then
    verdict="no log"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -aq '^ERROR' "$log"; then
    verdict=pass
  elif grep -aq '^BENCH FAIL' "$log" && grep -aq "^ERROR .*$counter reads" "$log"; then
    verdict=fail
  else
    verdict="broken (exit $status)"
  fi
  printf '%s %.1f\n' "$verdict" "$seconds"
}

# Expect a pass on the RTL and a counter mismatch on each mutant
bad=0
for entry in rtl:none load_bit26:LOAD_COUNT flip_bit26:FLIP_COUNT; do
  design=${entry%%:*}
  counter=${entry#*:}
  result=$(run "$design" "$counter")
  verdict=${result% *}
  echo "count_wrap: $design $verdict in ${result##* } s, log $work/$design.log"
  grep -a '^ERROR ' "$work/$design.log" 2> /dev/null | head -3 | sed 's/^/count_wrap:   /'
  if [ "$design" = rtl ]; then
    [ "$verdict" = pass ] || bad=$((bad + 1))
  else
    [ "$verdict" = fail ] || bad=$((bad + 1))
  fi
done
[ $bad -eq 0 ] || fail "$bad runs not as expected, logs in $work"
echo "count_wrap: PASS, the RTL passes and the bench catches bit 26 stuck at 0 in both counters"
