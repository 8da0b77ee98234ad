#!/bin/bash
# Simulator front end for an RTL run from a random start state
set -u

simulator=poppy
log=""
seed=""
module=""
options=()
while [ $# -gt 0 ]; do
  case "$1" in
    -log) log=$2; shift 2 ;;
    -seed) seed=$2; shift 2 ;;
    # Instances of this module run in two states from random values; the bench stays in four
    -module) module=$2; shift 2 ;;
    -top) options+=(--top "$2"); shift 2 ;;
    -f) options+=(-f "$2"); shift 2 ;;
    -*) echo "sim_random: unknown option $1" >&2; exit 2 ;;
    *) options+=("$1"); shift ;;
  esac
done
if [ -z "$log" ] || [ -z "$seed" ] || [ -z "$module" ]; then
  echo "usage: sim_random.sh -log FILE -seed N -module NAME [-top NAME] [-f LIST] [FILE | +PLUSARG] ..." >&2
  exit 2
fi
if ! command -v "$simulator" > /dev/null; then
  echo "sim_random: $simulator not found" >&2
  exit 3
fi

# Keep the command beside the log, and exit as the simulator does (1 on $error or $fatal)
mkdir -p "$(dirname "$log")"
options+=(--seed "$seed" "--two-state=random:$seed" --two-state-module "$module")
echo "$simulator sim ${options[*]}" > "$log.cmd"
"$simulator" sim "${options[@]}" > "$log" 2>&1
