#!/bin/bash
# Counter read cut by a core reset, on the RTL and the release fix, against a wait kept after the ERROR
set -u
cd "$(dirname "$0")/../.."

work=build/count_read_reset
bench=tests/count_read_reset_tb.sv
cases=tests/cases/count_read_reset
fault=$cases/count_wait_kept.sed
fix=eco/rtl.patch
target=top/ahb_regs.sv
simulator=${SIM_RUN:-tools/sim.sh}
limit=${COUNT_READ_RESET_LIMIT_S:-60}
check=count_read_reset
source tests/runner.sh

# Check the inputs
for file in "$bench" "$simulator" tb/streamer_tb.f "rtl/$target" "$fault" "$fix"; do
  [ -r "$file" ] || fail "missing $file"
done
command -v patch > /dev/null || fail "no patch command"
command -v bc > /dev/null || fail "no bc command"
runner_start "$@"

# Copy the RTL for one design, with the release fix if asked, and list its sources with the bench
# in place of the streamer bench
copy_design() {
  local design=$1 fixed=$2 list
  list=$work/$design.f
  mkdir -p "$work/$design" || fail "cannot make $work/$design"
  cp -r rtl "$work/$design/rtl" || fail "cannot copy the RTL to $work/$design"
  if [ "$fixed" = yes ]; then
    patch -p1 -s --no-backup-if-mismatch -d "$work/$design" < "$fix" > "$work/$design.patch.log" 2>&1 \
      || fail "$fix does not apply to the copy in $work/$design (see $work/$design.patch.log)"
    ! cmp -s "rtl/$target" "$work/$design/rtl/$target" || fail "$fix leaves rtl/$target unchanged"
  fi
  sed -e "s#^rtl/#$work/$design/rtl/#" -e "s#^tb/streamer_tb.sv\$#$bench#" tb/streamer_tb.f > "$list"
  grep -q "^$bench\$" "$list" || fail "no $bench in $list"
  grep -q "^$work/$design/rtl/$target\$" "$list" || fail "no $target in $list"
  ! grep -q "^rtl/" "$list" || fail "$list still names rtl/"
}

# The line that the fault changes: count_wait returned to 0 directly under "if (core_in_reset) begin"
fault_line() {
  awk '/^ *if \(core_in_reset\) begin$/ { under = NR + 1; next }
       NR == under && /^ *count_wait +<= 1'"'"'b0;$/ { print NR }' "$1"
}

# Apply the fault to a copy and check that it changed exactly the intended line
mutate() {
  local design=$1 fixed=$2 file line changes before
  copy_design "$design" "$fixed"
  file=$work/$design/rtl/$target
  before=$work/$design.$(basename "$target").before
  cp "$file" "$before" || fail "cannot keep $file"
  line=$(fault_line "$file")
  [ "$(echo "$line" | wc -w)" -eq 1 ] \
    || fail "$design: $target has no single 'count_wait <= 1'b0;' under 'if (core_in_reset) begin' (lines: ${line:-none})"
  sed -i -f "$fault" "$file" || fail "$fault does not apply to $design"
  changes=$(diff "$before" "$file" | grep -v '^[<>-]')
  [ "$changes" = "${line}c${line}" ] \
    || fail "$fault changed '${changes:-nothing}' in $design's $target, expected line $line alone"
  sed -n "${line}p" "$file" | grep -q "^ *count_wait *<= 1'b1;\$" \
    || fail "$fault did not set count_wait to 1 at line $line of $design's $target"
  echo "$check: $design changes $target:$line to '$(sed -n "${line}p" "$file" | sed 's/^ *//')'"
}

copy_design rtl no
mutate fault no
copy_design fixed yes
mutate fixed_fault yes

# Run one design and print its verdict and time. A pass needs exit 0, BENCH PASS as the last BENCH
# line and no ERROR line; a fail needs the bench's own verdict: BENCH FAIL, exit 1 and ERROR lines
# of its checks, none of them the watchdog.
run() {
  local design=$1 log status start seconds verdict
  log=$work/$design.log
  start=$(date +%s.%N)
  timeout -k 10 "$limit" "$simulator" -log "$log" -top count_read_reset_tb -f "$work/$design.f"
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  if [ $status -eq 124 ] || [ $status -eq 137 ]; then
    verdict="timed-out after $limit s"
  elif [ ! -r "$log" ]; then
    verdict="no-log (exit $status)"
  elif grep -aq '^ERROR [0-9.]* ns: watchdog' "$log"; then
    verdict="bench-timed-out (exit $status)"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ] && ! grep -aq '^ERROR' "$log"; then
    verdict=pass
  elif [ $status -eq 1 ] && grep -a '^BENCH ' "$log" | tail -1 | grep -q '^BENCH FAIL' \
       && grep -aq '^ERROR [0-9.]* ns: ' "$log"; then
    verdict=fail
  else
    verdict="broken (exit $status)"
  fi
  printf '%s %.1f\n' "$verdict" "$seconds"
}

# Expect a pass on the RTL and on the fixed RTL, and the bench's own failure with the fault in both
bad=0
summary=""
for entry in rtl:pass fault:fail fixed:pass fixed_fault:fail; do
  design=${entry%%:*}
  expected=${entry#*:}
  result=$(run "$design")
  verdict=${result% *}
  seconds=${result##* }
  cut=$(grep -a 'sweep points, .* reads cut' "$work/$design.log" 2> /dev/null | tail -1 | sed 's/^[0-9.]* ns: //')
  echo "$check: $design $verdict in $seconds s (expected $expected), log $work/$design.log"
  [ -z "$cut" ] || echo "$check:   $cut"
  grep -a '^ERROR ' "$work/$design.log" 2> /dev/null | head -3 | sed "s/^/$check:   /"
  if [ "$verdict" != "$expected" ]; then
    bad=$((bad + 1))
  fi
  summary="$summary, $design $verdict"
done
[ $bad -eq 0 ] || fail "$bad runs not as expected${summary}, logs in $work"
echo "$check: PASS, the RTL and the fixed RTL pass and the bench catches count_wait kept at 1 in both"
