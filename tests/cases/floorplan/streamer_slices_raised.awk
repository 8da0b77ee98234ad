# Slices raised 3.24 um, leaving 17 um south of them and 13 um north, and into the halo of
# the cells in the north strip
# input: def
# fails: strips, macro halos
/^    - u_slice[0-9] slice / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] " " point[2] + 3240 " )" substr($0, RSTART + RLENGTH)
}
{ print }
