# Bank 7 one site west of its column
# input: def
# fails: bank columns, inner gap blockages
/^    - reader\.banks\\\[7\\\]\.memory\.ram / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] - 54 " " point[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
