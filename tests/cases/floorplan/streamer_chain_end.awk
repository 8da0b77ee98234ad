# A synchronizer's first stage moved to the end of its chain in the list
# input: chains
# fails: scan chain file, scan chain ends
/^chain / { if (held != "") { print held; held = "" } }
held == "" && !moved && /^  [^ ]*first_stage/ { held = $0; moved = 1; next }
{ print }
END { if (held != "") { print held } }
