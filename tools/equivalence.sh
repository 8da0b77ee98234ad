#!/bin/bash
# Equivalence of a placed level with its RTL

set -euo pipefail

top=$1
database=$2
folder=$3
: "${EQUIV_SOURCES:?EQUIV_SOURCES is not set}"
: "${EQUIV_LIBS:?EQUIV_LIBS is not set}"
router=${OPENROAD_EXE:-laypnr}
threads=${THREADS:-4}
budget=${EQUIV_BUDGET_S:-1200}
clocks=$(printf "'%s', " ${EQUIV_CLOCKS:-core_clk})
clock_count=$(echo ${EQUIV_CLOCKS:-core_clk} | wc -w)

for tool in gatesyn eqcheck "$router"; do
  command -v "$tool" > /dev/null || { echo "equivalence: FAIL $tool is not installed"; exit 1; }
done
[ -f "$database" ] || { echo "equivalence: FAIL no database $database"; exit 1; }

# Start from an empty folder
# The checker refuses inputs in its own folder and paths through a link, so the inputs go one
# folder below and the folder is entered by its real path.
rm -rf "$folder"
mkdir -p "$folder/inputs"
inputs=$(cd "$folder/inputs" && pwd -P)

# Write the placed netlist
echo "equivalence: writing the netlist of $database"
cat > "$inputs/write_netlist.tcl" <<EOF
read_db $database
write_verilog $inputs/placed.v
EOF
"$router" -exit -no_splash -threads "$threads" "$inputs/write_netlist.tcl" > "$inputs/write_netlist.log" 2>&1 \
  || { tail -20 "$inputs/write_netlist.log"; echo "equivalence: FAIL the netlist could not be written"; exit 1; }

# Take scan_out off the netlist: out of the port list, and declared as a wire
sed -E -e '1,/\);/ s/^ +scan_out,$//' -e 's/^ output (\[[0-9]+:0\] )?scan_out;/ wire \1scan_out;/' \
  "$inputs/placed.v" | sed -E -z 's/,\n +scan_out\);/);/' > "$inputs/netlist.v"
if sed -n '1,/);/p' "$inputs/netlist.v" | grep -qw scan_out || grep -q '^ output .*scan_out;' "$inputs/netlist.v"; then
  echo "equivalence: FAIL scan_out is still a port of the netlist copy"
  exit 1
fi
rm "$inputs/placed.v"

# Write the reference from the RTL
echo "equivalence: writing the reference of $top from the RTL"
lib_options=()
for lib in $EQUIV_LIBS; do
  lib_options+=(--lib "$lib")
done
# Hardened blocks are compared at their pins
for block in ${EQUIV_BLACKBOXES:-}; do
  lib_options+=(--blackbox "$block")
done
# shellcheck disable=SC2086
gatesyn ref --top "$top" "${lib_options[@]}" --remove-port scan_out \
  --findings "$inputs/findings.txt" -o "$inputs/reference.v" $EQUIV_SOURCES > "$inputs/reference.log" 2>&1 \
  || { tail -20 "$inputs/reference.log"; echo "equivalence: FAIL the reference could not be written"; exit 1; }

# An x, undriven net or case pragma in the RTL may take any value in the netlist
golden_x=free
if grep -Eq '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt"; then
  golden_x=dont_care
  echo "equivalence: the RTL has x or open values, taken as don't care:"
  grep -E '^(x|undriven|full_case|parallel_case) ' "$inputs/findings.txt" | sed 's/^/  /'
fi

# Write the job
libraries=$(printf "'%s', " $EQUIV_LIBS)
cat > "$inputs/../job.yaml" <<EOF
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${libraries%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [${clocks%, }]
constants: {scan_en: 0}
budget_wall_s: $budget
threads: $threads
report_json: report.json
log_file: eqcheck.log
EOF
# With two clocks the checker's control rule is off, so glitches and crossings are not judged here
if [ "$clock_count" -gt 1 ]; then
  echo "control_rule: off" >> "$inputs/../job.yaml"
fi

# Prove, with only exit 0 as a pass
echo "equivalence: proving $top, budget $budget s"
cd "$inputs/.."
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -E 'Verdict' eqcheck.out | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' || true
if [ "$status" -ne 0 ]; then
  tail -20 eqcheck.out
  echo "equivalence: FAIL $top (exit $status), log $(pwd -P)/eqcheck.out"
  exit 1
fi
echo "equivalence: PASS $top, the placed netlist equals the RTL"
