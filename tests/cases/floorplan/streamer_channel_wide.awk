# Slice 1 moved 0.432 um east, widening the channel to slice 0 past 12 um and bringing it
# inside the halo of the end caps in the centre column
# input: def
# fails: channels, macro halos
/^    - u_slice1 slice / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  $0 = substr($0, 1, RSTART - 1) "( " point[1] + 432 " " point[2] " )" substr($0, RSTART + RLENGTH)
}
{ print }
