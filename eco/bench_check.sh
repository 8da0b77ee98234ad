#!/bin/bash
# Short core reset bench check
set -u
cd "$(dirname "$0")/.."

work=build/eco_bench
rtl_patch=""
fault=""
period=""
all=0
jobs=1
tb_patch=eco/streamer_tb.patch
design=designs/streamer.json
simulator=tools/sim.sh
run=short_reset
usage="usage: bench_check.sh [-rtl-patch FILE] [-fault FILE] [-period NS] [-run NAME] [-all] [-jobs N] [-work DIR]"
while [ $# -gt 0 ]; do
  case "$1" in
    -rtl-patch|-fault|-period|-run|-jobs|-work)
      [ $# -ge 2 ] || { echo "bench_check: $1 needs a value" >&2; echo "$usage" >&2; exit 2; }
      case "$1" in
        -rtl-patch) rtl_patch=$2 ;;
        -fault) fault=$2 ;;
        -period) period=$2 ;;
        -run) run=$2 ;;
        -jobs) jobs=$2 ;;
        -work) work=${2%/} ;;
      esac
      shift 2 ;;
    -all) all=1; shift ;;
    *) echo "$usage" >&2; exit 2 ;;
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
[ -z "$rtl_patch" ] || [ -r "$rtl_patch" ] || broken "missing RTL patch $rtl_patch"
[ -z "$fault" ] || [ -r "$fault" ] || broken "missing fault patch $fault"
[ -z "$fault" ] || [ -n "$rtl_patch" ] || broken "a fault takes a fix out, so -fault needs -rtl-patch"
case "$jobs" in
  [1-9]|[1-9][0-9]) ;;
  *) broken "-jobs takes a number from 1, not $jobs" ;;
esac
case "$work" in
  build/?*) ;;
  *) broken "the work folder $work is not under build/" ;;
esac
case "$run" in
  [a-z]*) ;;
  *) broken "-run takes the name of a run of the patched bench, not $run" ;;
esac
sweep_run="+test=$run"
case "$period" in
  ""|[0-9].[0-9]*|[0-9]) ;;
  *) broken "-period takes the core period in ns, not $period" ;;
esac
command -v patch > /dev/null || broken "patch not found"
command -v python3 > /dev/null || broken "python3 not found"

# The fault's paths name the patched copy from the repository root, which must be the work folder
if [ -n "$fault" ]; then
  targets=$(sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' "$fault")
  [ -n "$targets" ] || broken "$fault patches no file"
  for target in $targets; do
    case "$target" in
      "$work"/*) ;;
      *) broken "$fault patches $target, outside the work folder $work (give -work $(dirname "$(dirname "$(dirname "$target")")"))" ;;
    esac
  done
fi

# The runs, and the period that sign-off adds to each unless -period replaces it
runs=$(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
print(d["clocks"][0]["period_ns"])
for p in d["bench"]["plusargs"]:
    print(p)
' "$design") || broken "cannot read $design"
[ -n "$period" ] || period=$(echo "$runs" | head -1)
period="+period_ns=$period"
runs=$(echo "$runs" | tail -n +2)
if [ "$all" -eq 1 ]; then
  echo "$runs" | grep -qx -- "$sweep_run" || runs=$(printf '%s\n%s' "$runs" "$sweep_run")
else
  runs=$sweep_run
fi

# Copy the sources and apply the patches; a patch must apply whole, with no fuzz
apply() {
  local folder=$1 file=$2 log=$3 strip=${4:-1}
  echo "bench_check: applying $file"
  (cd "$folder" && patch -p"$strip" --batch --forward --fuzz=0 --no-backup-if-mismatch) < "$file" > "$log" 2>&1 \
    || { cat "$log"; broken "$file does not apply"; }
}
echo "bench_check: copying rtl/ and tb/ to $work"
rm -rf "$work"
mkdir -p "$work"
cp -r rtl tb "$work"/ || broken "cannot copy rtl/ and tb/ to $work"
apply "$work" "$tb_patch" "$work/tb_patch.log"
grep -q 'task automatic run_short_reset' "$work/tb/streamer_tb.sv" || broken "the patched bench has no short_reset run"
grep -q "^ *\"$run\": " "$work/tb/streamer_tb.sv" || broken "the patched bench has no run $run"
if [ -n "$rtl_patch" ]; then
  apply "$work" "$rtl_patch" "$work/rtl_patch.log"
  cmp -s <(cd rtl && find . -type f -exec md5sum {} + | sort -k2) <(cd "$work/rtl" && find . -type f -exec md5sum {} + | sort -k2) \
    && broken "$rtl_patch changes nothing under rtl/"
else
  echo "bench_check: no RTL patch, the RTL is the work tree's"
fi
if [ -n "$fault" ]; then
  before=$(cd "$work/rtl" && find . -type f -exec md5sum {} + | sort -k2)
  # Applied inside the work folder, since patch follows no symbolic link in a path, and build/
  # may be one
  apply "$work" "$fault" "$work/fault_patch.log" $(( $(echo "$work" | tr -cd / | wc -c) + 2 ))
  [ "$before" != "$(cd "$work/rtl" && find . -type f -exec md5sum {} + | sort -k2)" ] || broken "$fault changes nothing under $work/rtl"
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

# Report the sweep's summary and the overlapping resets' STATUS reads, then each run's verdict and
# what failed
log=$work/test=$run.log
if [ -r "$log" ] && { [ "$run" = short_reset ] || grep -aq 'short_reset summary' "$log"; }; then
  echo "bench_check: short core resets in $log"
  grep -a 'short_reset summary' "$log" | sed 's/^[0-9.]* ns: short_reset summary: /  /'
  grep -aq 'short_reset summary' "$log" || echo "  no summary: the run stopped before the end of the sweep"
fi
if [ -r "$log" ] && grep -aq 'fabric cycles after fabric_rst_n rose' "$log"; then
  echo "bench_check: overlapping resets in $log"
  grep -a 'fabric cycles after fabric_rst_n rose' "$log" | sed 's/^[0-9.]* ns: /  /'
fi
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
