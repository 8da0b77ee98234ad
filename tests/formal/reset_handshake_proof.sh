#!/bin/bash
# Core reset handshake proof, with late synchroniser stages
set -u

usage="usage: reset_handshake_proof.sh [-patch FILE]... [-fault SED] [-reset-steps N] [-power-up-steps N] [-fabric-reset-once] [-prove-only] RTL WORK"
patches=""
fault=""
reset_steps=8
power_up_steps=128
fabric_reset_any_time=1
tasks="prove reach_flip reach_clear"
while [ $# -gt 0 ]; do
  case "$1" in
    -patch) patches="$patches $2"; shift 2 ;;
    -fault) fault=$2; shift 2 ;;
    -reset-steps) reset_steps=$2; shift 2 ;;
    -power-up-steps) power_up_steps=$2; shift 2 ;;
    -fabric-reset-once) fabric_reset_any_time=0; shift ;;
    -prove-only) tasks=prove; shift ;;
    -*) echo "$usage" >&2; exit 2 ;;
    *) break ;;
  esac
done
[ $# -eq 2 ] || { echo "$usage" >&2; exit 2; }
rtl=$1
work=$2
limit=${RESET_HANDSHAKE_PROOF_LIMIT_S:-2400}

fail() {
  echo "reset handshake proof: FAIL, $*"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
command -v timeout > /dev/null || fail "no timeout command"
command -v patch > /dev/null || fail "no patch command"
[ -d "$rtl/top" ] && [ -d "$rtl/common" ] || fail "no RTL folder $rtl"
harness="tb/models/and2_cell.sv tests/formal/slot_timer_clocks.sv tests/formal/sync_2ff_late.sv
  tests/formal/reset_handshake.sv tests/formal/clock_enables.tcl tests/formal/reset_handshake.sby"
for file in $harness $patches $fault; do
  [ -r "$file" ] || fail "missing $file, run from the repository's top folder"
done
for steps in "$reset_steps" "$power_up_steps"; do
  case "$steps" in
    ''|*[!0-9]*|0) fail "a reset length must be a number of steps, at least 1" ;;
  esac
done

# Copy the RTL, then apply the patches and the fault to the copy
rm -rf "$work"
mkdir -p "$work"
cp -r "$rtl" "$work/rtl" || fail "cannot copy $rtl"
echo "reset handshake proof: RTL from $rtl, work folder $work"
for file in $patches; do
  (cd "$work" && patch -p1 --no-backup-if-mismatch) < "$file" > "$work/patch.log" 2>&1 \
    || fail "$file does not apply to $rtl, see $work/patch.log"
  echo "reset handshake proof: applied $file"
done
if [ -n "$fault" ]; then
  cp -r "$work/rtl" "$work/rtl_before_fault"
  find "$work/rtl" -name '*.sv' -exec sed -i -f "$fault" {} + || fail "sed failed on $fault"
  diff -r "$work/rtl_before_fault" "$work/rtl" > "$work/fault.diff"
  [ -s "$work/fault.diff" ] || fail "$fault changes nothing in the RTL"
  echo "reset handshake proof: fault $(basename "$fault" .sed)"
  grep '^>' "$work/fault.diff" | sed 's/^> */reset handshake proof:   /'
fi

# Gather the sources beside the proof, with the late synchroniser in place of the RTL's
sources="common/streamer_pkg.sv common/reset_sync.sv top/core_control.sv top/flip_port.sv
  top/ahb_regs.sv top/fabric_core_bridge.sv"
for file in $sources; do
  cp "$work/rtl/$file" "$work/" || fail "no $file in $rtl"
done
cp $harness "$work/" || fail "cannot copy the harness to $work"

# Connect the stretch flop to the fabric where the RTL still has that port
defines="-G RESET_LOW_STEPS=$reset_steps -G POWER_UP_STEPS=$power_up_steps -G FABRIC_RESET_ANY_TIME=$fabric_reset_any_time"
if grep -q '^ *output logic *stretch_n,' "$work/core_control.sv"; then
  defines="$defines -D STRETCH_PORT"
  echo "reset handshake proof: the fabric sees the core reset from the stretch flop (stretch_n)"
else
  echo "reset handshake proof: the fabric sees the core reset from the bridge's own request"
fi
sed -i "s/^\([a-z_]*: read_slang\) /\1 $defines /" "$work/reset_handshake.sby"
grep -q "RESET_LOW_STEPS=$reset_steps" "$work/reset_handshake.sby" || fail "cannot set the reset length"
echo "reset handshake proof: core_rst_n low for $reset_steps steps at least, both resets low for the first $power_up_steps, a step a quarter core period"
if [ "$fabric_reset_any_time" = 1 ]; then
  echo "reset handshake proof: fabric_rst_n free after power-up"
else
  echo "reset handshake proof: fabric_rst_n released once after power-up, not the specified environment"
fi

# Prove, and reach a flip and a clear after a reset, each task in a process of its own
start=$(date +%s)
(cd "$work" && timeout -k 10 "$limit" sby -j 3 -f reset_handshake.sby $tasks > sby.log 2>&1)
status=$?
echo "reset handshake proof: solver runs done in $(( $(date +%s) - start )) s, exit $status"
[ $status -eq 124 ] || [ $status -eq 137 ] && fail "time-out after $limit s, see $work/sby.log"

# Judge each task from its own closing line: the proof must pass, each reach must find its trace
bad=0
for task in $tasks; do
  log=$work/reset_handshake_$task/logfile.txt
  done_line=$(grep -h 'DONE (' "$log" 2> /dev/null | tail -1 | sed 's/^SBY [0-9:]* //')
  grep -h 'summary: .*returned\|failed assertion\|counterexample trace\|summary: Elapsed clock' "$log" 2> /dev/null \
    | sed 's/^\(SBY \)\{0,1\}[0-9:]* /reset handshake proof:   /'
  case "$task:$done_line" in
    prove:*"DONE (PASS, rc=0)") echo "reset handshake proof: $task, proved" ;;
    prove:*"DONE (FAIL"*)
      failed=$(grep -ho 'failed assertion reset_handshake\.[a-z_]*' "$log" | sed 's/.*\.//' | sort -u | tr '\n' ' ')
      echo "reset handshake proof: $task, Assert failed: ${failed:-unnamed}"
      bad=$((bad + 1)) ;;
    reach_*:*"DONE (FAIL"*)
      if grep -q 'failed assertion' "$log"; then
        echo "reset handshake proof: $task, reached"
      else
        echo "reset handshake proof: $task, failed without a trace"; bad=$((bad + 1))
      fi ;;
    reach_*:*"DONE (PASS, rc=0)") echo "reset handshake proof: $task, never reached, the assumptions exclude it"; bad=$((bad + 1)) ;;
    *) echo "reset handshake proof: $task, no verdict (${done_line:-no closing line})"; bad=$((bad + 1)) ;;
  esac
done
[ $bad -eq 0 ] || fail "$bad of the tasks ended otherwise than expected, see $work/sby.log"
echo "reset handshake proof: PASS, the core comes back stopped after every reset that it sees, until the fabric has seen the reset and taken a new RUN or CLEAR"
