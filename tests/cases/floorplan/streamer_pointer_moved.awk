# Odd pointer macro moved 30 um east, over slice 2
# input: def
# fails: centre column
/^    - u_pointer\.u_odd\.ram fakeram_256x64 / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] + 30240 " " point[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
