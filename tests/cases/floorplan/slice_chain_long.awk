# First two chains listed as one, of over 1,000 flops
# input: chains
# fails: scan chain file, scan chain length
/^chain / {
  chain++
  count[chain] = $6
  if (chain == 2) { next }
}
{ lines[NR] = $0 }
END {
  for (line = 1; line <= NR; line++) {
    if (!(line in lines)) { continue }
    text = lines[line]
    if (text ~ /^chain / && !done) {
      sub(/ [0-9]+$/, " " count[1] + count[2], text)
      done = 1
    }
    print text
  }
}
