# Streamer pins

source [file join $level_dir pin_order.tcl]
set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set centre [expr {$die_width / 2}]

# North edge: each slice's field pins right above it
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "slice" && [regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    set box [$inst getBBox]
    set west [expr {[ord::dbu_to_microns [$box xMin]] + 2.0}]
    set east [expr {[ord::dbu_to_microns [$box xMax]] - 2.0}]
    place_pin_row [field_pins $index] M5 north $west $east
  }
}

# South edge: each slice's scan chains right under its own scan pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "slice" && [regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
    set first [[$inst findITerm "scan_in\[0\]"] getBBox]
    set last [[$inst findITerm "scan_out\[5\]"] getBBox]
    place_pin_row [slice_scan_pins $index] M5 south \
      [ord::dbu_to_microns [$first xMin]] [ord::dbu_to_microns [$last xMax]]
  }
}

# North centre, over the centre column
place_pin_row [north_centre_pins] M5 north [expr {$centre - 8.0}] [expr {$centre + 8.0}]

# South centre
place_pin_row [south_centre_pins] M5 south [expr {$centre - 70.0}] [expr {$centre + 70.0}]
