#!/bin/bash
# Counter read against a core reset
set -u
cd "$(dirname "$0")/.."

work=build/eco_bench
rtl_patch=""
all=0
jobs=4
tb_patch=eco/streamer_tb.patch
design=designs/streamer.json
simulator=tools/sim.sh
sweep_run="+test=core_reset_flip"
while [ $# -gt 0 ]; do
  case "$1" in
    -rtl-patch) [ $# -ge 2 ] || { echo "bench_check: -rtl-patch needs a file" >&2; exit 2; }; rtl_patch=$2; shift 2 ;;
    -all) all=1; shift ;;
    -jobs) [ $# -ge 2 ] || { echo "bench_check: -jobs needs a number" >&2; exit 2; }; jobs=$2; shift 2 ;;
    -work) [ $# -ge 2 ] || { echo "bench_check: -work needs a folder" >&2; exit 2; }; work=$2; shift 2 ;;
    *) echo "usage: bench_check.sh [-rtl-patch FILE] [-all] [-jobs N] [-work DIR]" >&2; exit 2 ;;
  esac
done

broken() {
  echo "bench_check: BROKEN, $1"
  exit 2
}

# Check the inputs
for file in "$tb_patch" "$design" "$simulator" tb/streamer_tb.f tb/streamer_tb.sv tb/streamer_model_pkg.sv; do
  [ -r "$file" ] || broken "missing $file"
done
[ -d rtl ] || broken "missing rtl/"
if [ -n "$rtl_patch" ]; then
  [ -r "$rtl_patch" ] || broken "missing RTL patch $rtl_patch"
  rtl_patch=$(cd "$(dirname "$rtl_patch")" && pwd)/$(basename "$rtl_patch")
fi
case "$jobs" in
  [1-9]|[1-9][0-9]) ;;
  *) broken "-jobs takes a number from 1, not $jobs" ;;
esac
case "$work" in
  build/?*) ;;
  *) broken "the work folder $work is not under build/" ;;
esac
command -v patch > /dev/null || broken "patch not found"
command -v python3 > /dev/null || broken "python3 not found"

# The runs and the period that sign-off adds to each
runs=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print("+period_ns=%s" % d["clocks"][0]["period_ns"])
for p in d["bench"]["plusargs"]:
    print(p)
' "$design") || broken "cannot read $design"
period=$(echo "$runs" | head -1)
runs=$(echo "$runs" | tail -n +2)
echo "$runs" | grep -qx -- "$sweep_run" || broken "$design has no run $sweep_run"
[ "$all" -eq 1 ] || runs=$sweep_run

# Copy the sources and apply the patches; a patch must apply whole, with no fuzz
echo "bench_check: copying rtl/ and tb/ to $work"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work"/ || broken "cannot copy rtl/ and tb/ to $work"
echo "bench_check: applying $tb_patch"
(cd "$work" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch) < "$tb_patch" > "$work/tb_patch.log" 2>&1 \
  || { cat "$work/tb_patch.log"; broken "$tb_patch does not apply"; }
grep -q 'task automatic count_read_sweep' "$work/tb/streamer_tb.sv" || broken "the patched bench has no counter read sweep"
if [ -n "$rtl_patch" ]; then
  echo "bench_check: applying $rtl_patch"
  (cd "$work" && patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch) < "$rtl_patch" > "$work/rtl_patch.log" 2>&1 \
    || { cat "$work/rtl_patch.log"; broken "$rtl_patch does not apply"; }
  cmp -s <(cd rtl && find . -type f -exec md5sum {} + | sort -k2) <(cd "$work/rtl" && find . -type f -exec md5sum {} + | sort -k2) \
    && broken "$rtl_patch changes nothing under rtl/"
else
  echo "bench_check: no RTL patch, the RTL is the work tree's"
fi
root=$PWD
for file in $(grep -v '^ *$' tb/streamer_tb.f); do
  [ -r "$work/$file" ] || broken "the copy has no $file"
done

# Run one entry from the copy's root and print its verdict: pass, fail or broken
run_one() {
  local plusargs=$1 name log status start milliseconds last verdict
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log=$root/$work/$name.log
  echo "bench_check: running $name"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  (cd "$root/$work" && "$root/$simulator" -log "$log" -top streamer_tb -f tb/streamer_tb.f $plusargs "$period")
  status=$?
  milliseconds=$((($(date +%s%N) - start) / 1000000))
  if [ ! -r "$log" ]; then
    verdict=broken
  else
    last=$(grep -a '^BENCH ' "$log" | tail -1)
    if [ $status -eq 0 ] && [ "$(tail -1 "$log")" = "BENCH PASS" ] && ! grep -aq '^BENCH FAIL\|^ERROR' "$log"; then
      verdict=pass
    elif [ $status -eq 1 ] && { [ "${last%%:*}" = "BENCH FAIL" ] || grep -aq '^ERROR' "$log"; }; then
      # the bench's own failure, or an $error or assertion that the simulator reports
      verdict=fail
    else
      verdict=broken
    fi
  fi
  echo "$verdict $name $milliseconds $status" >> "$root/$work/verdicts.txt"
  echo "bench_check: $name: $verdict"
}
export -f run_one
export root work simulator period

echo "bench_check: runs: $(echo "$runs" | wc -l), $jobs at a time, each with $period"
start=$(date +%s%N)
: > "$work/verdicts.txt"
echo "$runs" | tr '\n' '\0' | xargs -0 -P "$jobs" -I{} bash -c 'run_one "$1"' _ {}
wall=$((($(date +%s%N) - start) / 1000000))
results=$(cat "$work/verdicts.txt")
[ "$(echo "$results" | grep -c .)" -eq "$(echo "$runs" | grep -c .)" ] || broken "a run left no verdict in $work/verdicts.txt"

# Report: the swept reads, then each run's verdict and what failed
for log in "$work"/*.log; do
  grep -aqE 'sweep [A-Z_]+ offset' "$log" || continue
  echo "bench_check: counter reads swept against core_rst_n in $log"
  grep -aE 'sweep [A-Z_]+( offset|: [0-9]+ reads)' "$log" | sed 's/^/  /'
done
bad=0
broke=0
sum=0
seconds() {
  printf '%d.%02d' $(($1 / 1000)) $((($1 % 1000) / 10))
}
while read -r verdict name milliseconds status; do
  [ -n "$verdict" ] || continue
  log=$work/$name.log
  echo "bench_check: $name: $verdict, $(seconds "$milliseconds") s, simulator exit $status"
  case "$verdict" in
    pass) ;;
    fail)
      bad=$((bad + 1))
      grep -a '^ERROR\|^BENCH FAIL' "$log" | head -20 | sed 's/^/  /' ;;
    *)
      broke=$((broke + 1))
      echo "  no verdict in $log, which ends:"
      tail -5 "$log" 2>/dev/null | sed 's/^/  /' ;;
  esac
  sum=$((sum + milliseconds))
done <<< "$results"
count=$(echo "$results" | grep -c .)
echo "bench_check: $count runs took $(seconds $sum) s together, $(seconds $wall) s of wall time with $jobs at a time"
if [ $broke -ne 0 ]; then
  echo "bench_check: BROKEN, $broke of $count runs ended without a verdict (simulator crash?), logs in $work"
  exit 2
fi
if [ $bad -ne 0 ]; then
  echo "bench_check: FAIL, $bad of $count runs failed, logs in $work"
  exit 1
fi
echo "bench_check: PASS, $count runs passed"
