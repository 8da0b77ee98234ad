# Pins of field_data[0] and field_data[1] swapped
# input: def
# fails: field pin order
/^    - field_data\[[01]\] \+ NET / { pin = $2 }
pin != "" && / \+ FIXED \( [0-9]+ [0-9]+ \) / {
  match($0, /\( [0-9]+ [0-9]+ \)/)
  split(substr($0, RSTART + 2, RLENGTH - 4), point, " ")
  x = (pin == "field_data[0]") ? point[1] + 1000 : point[1] - 1000
  $0 = substr($0, 1, RSTART - 1) "( " x " " point[2] " )" substr($0, RSTART + RLENGTH)
  pin = ""
}
{ print }
