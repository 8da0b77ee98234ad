#!/bin/bash
# Flip port slot timer proof against a variant, with both clocks and the core reset modelled
set -u

usage="usage: slot_timer_proof.sh [-reset-steps N] [-prove-only] VARIANT WORK"
reset_steps=""
tasks="prove reach_flip reach_clear"
while [ $# -gt 0 ]; do
  case "$1" in
    -reset-steps) reset_steps=$2; shift 2 ;;
    -prove-only) tasks=prove; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
variant=$1
work=$2
limit=${SLOT_TIMER_PROOF_LIMIT_S:-1200}

fail() {
  echo "slot timer proof: FAIL, $*"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v timeout > /dev/null || fail "no timeout command"
[ -r "$variant" ] || fail "no variant $variant"
sources="rtl/common/streamer_pkg.sv tb/models/and2_cell.sv rtl/common/reset_sync.sv rtl/common/sync_2ff.sv
  rtl/top/core_control.sv rtl/top/flip_port.sv rtl/top/ahb_regs.sv rtl/top/fabric_core_bridge.sv
  tests/formal/slot_timer_clocks.sv tests/formal/slot_timer_pair.sv tests/formal/slot_timer_pair.sby"
for file in $sources; do
  [ -r "$file" ] || fail "missing $file, run from the repository's top folder"
done

# Make the variant from the flip port, which must change more than the module's name
rm -rf "$work"
mkdir -p "$work"
rename='s/^module flip_port$/module flip_port_variant/'
sed -e "$rename" -f "$variant" rtl/top/flip_port.sv > "$work/flip_port_variant.sv" || fail "sed failed on $variant"
if sed -e "$rename" rtl/top/flip_port.sv | cmp -s - "$work/flip_port_variant.sv"; then
  fail "$variant changes nothing in rtl/top/flip_port.sv"
fi
echo "slot timer proof: $(basename "$variant" .sed), work folder $work"
diff rtl/top/flip_port.sv "$work/flip_port_variant.sv" | grep '^>' | grep -v 'module flip_port' | sed 's/^> */slot timer proof:   /'
cp $sources "$work/" || fail "cannot copy the sources to $work"

# Shorten the core reset for a case that must fail
if [ -n "$reset_steps" ]; then
  sed -i "s/^\([a-z_]*: read_slang\) /\1 -G RESET_MIN_STEPS=$reset_steps /" "$work/slot_timer_pair.sby"
  grep -q "RESET_MIN_STEPS=$reset_steps" "$work/slot_timer_pair.sby" || fail "cannot set the reset length"
  echo "slot timer proof: core_rst_n low for $reset_steps steps at least, not the specified length"
fi

# Prove the pair, and reach a flip and a clear after a reset, each task in a process of its own
start=$(date +%s)
(cd "$work" && timeout -k 10 "$limit" sby -j 3 -f slot_timer_pair.sby $tasks > sby.log 2>&1)
status=$?
echo "slot timer proof: solver runs done in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] || [ $status -eq 137 ] && fail "time-out after $limit s, see $work/sby.log"

# Judge each task from its own closing line: the proof must pass, each reach must find its trace
bad=0
for task in $tasks; do
  log=$work/slot_timer_pair_$task/logfile.txt
  done_line=$(grep -h 'DONE (' "$log" 2> /dev/null | tail -1 | sed 's/^SBY [0-9:]* //')
  grep -h 'summary: .*returned\|failed assertion\|summary: Elapsed clock' "$log" 2> /dev/null \
    | sed 's/^\(SBY \)\{0,1\}[0-9:]* /slot timer proof:   /'
  case "$task:$done_line" in
    prove:*"DONE (PASS, rc=0)") echo "slot timer proof: $task, proved" ;;
    prove:*"DONE (FAIL"*) echo "slot timer proof: $task, Assert failed"; bad=$((bad + 1)) ;;
    reach_*:*"DONE (FAIL"*)
      if grep -q 'failed assertion' "$log"; then
        echo "slot timer proof: $task, reached"
      else
        echo "slot timer proof: $task, failed without a trace"; bad=$((bad + 1))
      fi ;;
    reach_*:*"DONE (PASS, rc=0)") echo "slot timer proof: $task, never reached, the assumptions exclude it"; bad=$((bad + 1)) ;;
    *) echo "slot timer proof: $task, no verdict (${done_line:-no closing line})"; bad=$((bad + 1)) ;;
  esac
done
[ $bad -eq 0 ] || fail "$bad of the tasks ended otherwise than expected, see $work/sby.log"
echo "slot timer proof: PASS, $(basename "$variant" .sed) cannot be seen at the flip port's outputs with the specified clocks and reset"
