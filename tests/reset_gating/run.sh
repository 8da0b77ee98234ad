#!/bin/bash
# Reset through the slice clock gates
set -u
cd "$(dirname "$0")/../.."

work=build/reset_gating
seeds="1 2 3"
patch=${RESET_GATING_PATCH:-tests/cases/reset_gating/slice_gates_closed_in_reset.sed}
simulator=${SIM_RANDOM_RUN:-tools/sim_random.sh}
while [ $# -gt 0 ]; do
  case "$1" in
    -work) work=$2; shift 2 ;;
    -seeds) seeds=$2; shift 2 ;;
    *) echo "usage: run.sh [-work DIR] [-seeds \"N ...\"]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "reset_gating: FAIL, $1"
  exit 1
}

# Check the inputs
for file in "$patch" "$simulator" tb/streamer_tb.f; do
  [ -r "$file" ] || fail "missing $file"
done
[ -n "$seeds" ] || fail "no seeds"
case "$work" in
  build/?*) ;;
  *) fail "the work folder $work is not under build/" ;;
esac

# Copy the RTL and take the reset out of the slice gate enables
rm -rf "$work"
mkdir -p "$work"
cp -r rtl "$work/rtl" || fail "cannot copy the RTL"
sed -i -f "$patch" "$work"/rtl/slice/*.sv || fail "the patch does not apply"
changed=$(diff -r rtl "$work/rtl" | grep -c '^>')
echo "reset_gating: $changed gate enables changed in the copy"
[ "$changed" -eq 4 ] || fail "the patch changed $changed lines, expected the 4 slice gate enables"
sed "s#^rtl/#$work/rtl/#" tb/streamer_tb.f > "$work/gates_closed.f"
grep -q "^$work/rtl/slice/slice.sv$" "$work/gates_closed.f" || fail "no slice source in $work/gates_closed.f"

# Run one seed on one design and print its verdict
run() {
  local design=$1 list=$2 seed=$3 log
  log=$work/$design.$seed.log
  "$simulator" -log "$log" -seed "$seed" -module streamer -top streamer_tb -f "$list" +test=power_up
  local status=$?
  if [ ! -r "$log" ]; then
    echo "none"
  elif [ $status -eq 0 ] && [ "$(grep -a '^BENCH ' "$log" | tail -1)" = "BENCH PASS" ]; then
    echo "pass"
  elif grep -aq '^BENCH FAIL' "$log" && grep -aq '^ERROR ' "$log"; then
    echo "fail"
  else
    echo "broken"
  fi
}

# Expect a pass on the RTL and a fail on the copy, from every random start
bad=0
for seed in $seeds; do
  rtl=$(run rtl tb/streamer_tb.f "$seed")
  copy=$(run gates_closed "$work/gates_closed.f" "$seed")
  echo "reset_gating: seed $seed: RTL $rtl, gates closed during reset $copy"
  [ "$rtl" = pass ] || bad=$((bad + 1))
  [ "$copy" = fail ] || bad=$((bad + 1))
done
[ $bad -eq 0 ] || fail "$bad runs not as expected, logs in $work"
echo "reset_gating: PASS, the power-up run catches slice gates that stay closed during reset"
