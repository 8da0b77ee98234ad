# One flop left without its scan twin
# input: def
# fails: scan flops, scan chain file, scan coverage

# Take a literal piece out of a line
function cut(text, piece,    at) {
  while ((at = index(text, piece)) > 0) {
    text = substr(text, 1, at - 1) substr(text, at + length(piece))
  }
  return text
}

!swapped && /^    - [^ ]+ SDFHx[0-9]_ASAP7_75t_[A-Z]+ / {
  name = $2
  sub(/ SDFHx/, " DFFHQNx")
  swapped = 1
}
/^NETS / { nets = 1 }
nets && swapped {
  $0 = cut(cut($0, " ( " name " SI )"), " ( " name " SE )")
}
{ print }
