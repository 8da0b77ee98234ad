# One cell 0.27 um under bank 2
# input: def
# fails: macro halos
BEGIN {
  while ((getline line < ARGV[1]) > 0) {
    if (line ~ /^    - reader\.banks\\\[2\\\]\.memory\.ram /) {
      match(line, /\( [0-9]+ [0-9]+ \)/)
      split(substr(line, RSTART + 2, RLENGTH - 4), bank, " ")
    }
  }
  close(ARGV[1])
}
!moved && / \+ PLACED \( [0-9]+ [0-9]+ \) / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  $0 = substr($0, 1, RSTART - 1) "( " bank[1] + 2160 " " bank[2] - 540 " )" substr($0, RSTART + RLENGTH)
  moved = 1
}
{ print }
