#!/bin/bash
# Tag register proof against a variant of the output stage
set -u

variant=$1
work=$2

fail() {
  echo "tag proof: FAIL, $*"
  exit 1
}

command -v sby > /dev/null || fail "sby not found"
[ -r "$variant" ] || fail "no variant $variant"
[ -r rtl/slice/output_stage.sv ] || fail "run from the repository's top folder"

# Make the variant from the output stage, which must change more than the module's name
rm -rf "$work"
mkdir -p "$work"
rename='s/^module output_stage$/module output_stage_variant/'
sed -e "$rename" -f "$variant" rtl/slice/output_stage.sv > "$work/output_stage_variant.sv" || fail "sed failed on $variant"
if sed -e "$rename" rtl/slice/output_stage.sv | cmp -s - "$work/output_stage_variant.sv"; then
  fail "$variant changes nothing in rtl/slice/output_stage.sv"
fi
echo "tag proof: $(basename "$variant" .sed), work folder $work"
diff rtl/slice/output_stage.sv "$work/output_stage_variant.sv" | grep '^[<>]' | grep -v 'module output_stage'

# Prove the pair from reset
cp rtl/common/streamer_pkg.sv rtl/slice/output_stage.sv tests/formal/tag_pair.sv tests/formal/tag_pair.sby "$work/"
(cd "$work" && sby -f tag_pair.sby > sby.log 2>&1)
status=$?
grep -h 'Assert failed\|DONE' "$work/sby.log" | sed 's/^SBY [0-9:]* //'
[ $status -eq 0 ] && grep -q 'DONE (PASS' "$work/sby.log" || fail "see $work/sby.log"
echo "tag proof: PASS, $(basename "$variant" .sed)"
