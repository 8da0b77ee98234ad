# Streamer floorplan

# Die and rows
# Width in 0.432 um steps and height in rows, like the slice, so that the slices' cells and
# pins stay on the top's grid.
set margin $::env(CORE_MARGIN)
set die_width [snap $::env(DIE_WIDTH) 0.432]
set die_height [snap $::env(DIE_HEIGHT) 0.27]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um"

# Find the slices and the pointer SRAMs
set slices [dict create]
set pointers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "slice"} {
    if {![regexp {slice[^0-9]*([0-9]+)} [$inst getName] -> index]} {
      error "floorplan: no slice index in [$inst getName]"
    }
    dict set slices $index $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend pointers $inst
  }
}
if {[lsort -integer [dict keys $slices]] ne {0 1 2 3} || [llength $pointers] != 2} {
  error "floorplan: expected slices 0 to 3 and two pointer SRAMs, found [dict keys $slices] and [llength $pointers]"
}
set slice_master [[dict get $slices 0] getMaster]
set slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# Slices in a row, west to east
# Channels of at most 12 um between slices 0|1 and 2|3, a centre column of about 50 um
# between 1|2, and the south strip of about 14 um; the north strip takes the rest.
set channel [expr {floor(12.0 / 0.432) * 0.432}]
set centre_width [snap 50.0 0.432]
set row_width [expr {4 * $slice_width + 2 * $channel + $centre_width}]
set west_margin [snap [expr {($die_width - $row_width) / 2}] 0.432]
set slice_y [snap 14.0 0.27]
set slice_x [list $west_margin]
lappend slice_x [expr {[lindex $slice_x 0] + $slice_width + $channel}]
lappend slice_x [expr {[lindex $slice_x 1] + $slice_width + $centre_width}]
lappend slice_x [expr {[lindex $slice_x 2] + $slice_width + $channel}]
dict for {index slice} $slices {
  set x [lindex $slice_x $index]
  place_macro -macro_name [$slice getName] -location [list $x $slice_y] -orientation R0 -exact
  $slice setPlacementStatus FIRM
  puts [format "floorplan: slice %d at (%.3f, %.3f): %s" $index $x $slice_y [$slice getName]]
}
set centre_west [expr {[lindex $slice_x 1] + $slice_width}]
set centre_east [lindex $slice_x 2]
set slice_top [expr {$slice_y + $slice_height}]
puts [format "floorplan: channels %.3f um, centre column %.3f um, north strip %.2f um" \
  $channel [expr {$centre_east - $centre_west}] [expr {$die_height - $slice_top}]]

# Pointer SRAMs at the north end of the centre column
# The even-row SRAM stands west, mirrored with its pins east; the odd-row one stands east with
# its pins west. Both face the flip port and broadcast logic between them.
set pointer_master [[lindex $pointers 0] getMaster]
set pointer_width [ord::dbu_to_microns [$pointer_master getWidth]]
set pointer_height [ord::dbu_to_microns [$pointer_master getHeight]]
set pointer_y [expr {floor(($slice_top - $pointer_height) / 2.16) * 2.16}]
set edge_gap 2.592
foreach pointer $pointers {
  set name [$pointer getName]
  if {[regexp {even} $name]} {
    set index 0
  } elseif {[regexp {odd} $name]} {
    set index 1
  } elseif {![regexp {([0-9]+)[^0-9]*$} $name -> index] || $index > 1} {
    error "floorplan: no row parity in the name of $name"
  }
  if {$index == 0} {
    set x [snap [expr {$centre_west + $edge_gap}] 0.432]
    set orientation MY
  } else {
    set x [expr {floor(($centre_east - $edge_gap - $pointer_width) / 0.432) * 0.432}]
    set orientation R0
  }
  place_macro -macro_name [$pointer getName] -location [list $x $pointer_y] -orientation $orientation -exact
  $pointer setPlacementStatus FIRM
  puts [format "floorplan: pointer SRAM %d at (%.3f, %.3f) %s: %s" $index $x $pointer_y $orientation $name]
}
