#!/bin/bash
# Simulator front end for the project's own checks
set -u

simulator=poppy
log=""
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    -log) log=$2; shift 2 ;;
    # Cell models run without their specify blocks, from an unknown state
    -netlist) options+=(-nospecify); shift ;;
    # Registers and UDP states start at random values instead of X
    -random-start) options+=(-initreg "random:$2"); shift 2 ;;
    -define) options+=("+define+$2"); shift 2 ;;
    -top) options+=(--top "$2"); shift 2 ;;
    -f) options+=(-f "$2"); shift 2 ;;
    -*) echo "sim: unknown option $1" >&2; exit 2 ;;
    *) options+=("$1"); shift ;;
  esac
done
if [ -z "$log" ]; then
  echo "usage: sim.sh -log FILE [-netlist] [-random-start SEED] [-define NAME] [-top NAME] [-f LIST] [FILE | +PLUSARG] ..." >&2
  exit 2
fi
if ! command -v "$simulator" > /dev/null; then
  echo "sim: $simulator not found" >&2
  exit 3
fi

# Keep the command beside the log, and exit as the simulator does (1 on $error or $fatal)
mkdir -p "$(dirname "$log")"
echo "$simulator sim ${options[*]}" > "$log.cmd"
"$simulator" sim "${options[@]}" > "$log" 2>&1
