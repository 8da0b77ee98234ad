# Pin placement stage

source flow/common/setup.tcl
load_stage 2_3_pdn
run_hook PRE_IO_PLACEMENT_TCL

# Place pins in the given order, west to east, spread evenly from x_from to x_to on a
# horizontal edge, each on the layer's track at or just west of its point and never two on one
# track
proc place_pin_row {names layer edge x_from x_to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  if {$edge eq "north"} {
    set y [ord::dbu_to_microns [$die yMax]]
  } else {
    set y [ord::dbu_to_microns [$die yMin]]
  }
  set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer $layer]] getGridX]]
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_to - $x_from) / ($count - 1) : 0}]
  set index 0
  set last -1
  foreach name $names {
    set wanted [ord::microns_to_dbu [expr {$x_from + $index * $step}]]
    set track [lsearch -integer -bisect $tracks $wanted]
    if {$track <= $last} {
      set track [expr {$last + 1}]
    }
    set last $track
    place_pin -pin_name $name -layer $layer -force_to_die_boundary \
      -location [list [ord::dbu_to_microns [lindex $tracks $track]] $y]
    incr index
  }
  puts [format "io: %d pins on the %s edge from %.2f to %.2f um" $count $edge $x_from $x_to]
}

# Bits of a bus, lowest first
proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pin layers and the order of this level
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file join $level_dir pins.tcl]

# Check that every port has its pin
set unplaced {}
foreach port [[ord::get_db_block] getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$port getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$port getName]
  }
}
if {[llength $unplaced]} {
  error "io: [llength $unplaced] ports have no pin, such as [lrange $unplaced 0 9]"
}

run_hook POST_IO_PLACEMENT_TCL
save_stage 2_4_io
