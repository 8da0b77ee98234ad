# Second and third flops of the first chain listed in the wrong order
# input: chains
# fails: scan chain file
/^chain / { chain++ }
chain == 1 && /^  / {
  flop++
  if (flop == 2) { held = $0; next }
  if (flop == 3) { print; print held; next }
}
{ print }
