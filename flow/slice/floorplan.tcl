# Slice floorplan

# Die and rows
# The die is a whole number of 0.432 um steps wide (site, M1, M3 and M5 pitches) and of rows
# high, so that every copy at the top keeps its cells and pins on the top's grid.
set margin $::env(CORE_MARGIN)
set die_width [snap $::env(DIE_WIDTH) 0.432]
set die_height [snap $::env(DIE_HEIGHT) 0.27]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
puts "floorplan: die $die_width x $die_height um"

# Bank geometry
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend banks $inst
  }
}
if {[llength $banks] != 8} {
  error "floorplan: expected 8 fakeram_256x128 banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# Columns, west to east: outer even, inner even, reader, inner odd, outer odd
# The reader column is about 30 um. Behind each inner column a narrow routing gap takes the
# outer column's pins over to the reader; the rest is placeable margin at the die edges.
set reader_width 30.24
set gap_width 4.32
set block_width [expr {4 * $bank_width + 2 * $gap_width + $reader_width}]
set west_edge [snap [expr {($die_width - $block_width) / 2}] 0.432]
set column_x [list \
  $west_edge \
  [snap [expr {$west_edge + $bank_width + $gap_width}] 0.432]]
set reader_west [expr {[lindex $column_x 1] + $bank_width}]
lappend column_x [snap [expr {$reader_west + $reader_width}] 0.432]
set reader_east [lindex $column_x 2]
lappend column_x [snap [expr {$reader_east + $bank_width + $gap_width}] 0.432]

# Rows of banks
# Macro origins sit on multiples of 2.16 um (rows and M4 pitch) so that the SRAM pins meet M4 tracks.
set south_y 2.16
set north_y [expr {ceil(($south_y + $bank_height + 2.0) / 2.16) * 2.16}]
set row_y [list $south_y $north_y]
set north_band [expr {$die_height - $north_y - $bank_height}]
puts [format "floorplan: reader column %.2f um, north band %.2f um" [expr {$reader_east - $reader_west}] $north_band]

# Place the banks by index
# Bank b: even banks west (mirrored, pins east), odd banks east (pins west); banks 0-3 in the
# inner columns, 4-7 in the outer ones; b/2 even in the south row, odd in the north row.
foreach bank $banks {
  set name [$bank getName]
  if {![regexp {bank[^0-9]*([0-9]+)} $name -> index] || $index > 7} {
    error "floorplan: no bank index in $name"
  }
  set east [expr {$index % 2}]
  set outer [expr {$index >= 4}]
  set row [expr {($index / 2) % 2}]
  if {$east} {
    set column [expr {$outer ? 3 : 2}]
    set orientation R0
  } else {
    set column [expr {$outer ? 0 : 1}]
    set orientation MY
  }
  set x [lindex $column_x $column]
  set y [lindex $row_y $row]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
  puts [format "floorplan: bank %d at (%.3f, %.3f) %s: %s" $index $x $y $orientation $name]
}

# Block the gaps behind the inner columns
# They carry the outer banks' pins to the reader column and must stay free of cells.
set stack_top [expr {$north_y + $bank_height}]
create_blockage -region [list [expr {[lindex $column_x 0] + $bank_width}] $margin [lindex $column_x 1] $stack_top]
create_blockage -region [list [expr {[lindex $column_x 2] + $bank_width}] $margin [lindex $column_x 3] $stack_top]
