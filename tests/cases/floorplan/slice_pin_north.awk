# cmd_valid on the north edge
# input: def
# fails: pins south
/^DIEAREA / { height = $8 }
/^    - cmd_valid \+ NET / { pin = 1 }
pin && / \+ FIXED \( [0-9]+ [0-9]+ \) / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] " " height - 42 " )" substr($0, RSTART + RLENGTH)
  pin = 0
}
{ print }
