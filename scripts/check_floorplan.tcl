# Floorplan and scan check

# Inputs
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/$level/config.mk"}]
set targets_file [expr {[info exists ::env(CHECK_TARGETS)] ? $::env(CHECK_TARGETS) : "scripts/targets/$level.tcl"}]
source $targets_file

set passed 0
set failed 0

# Report an item
proc pass {item message} {
  puts "check: PASS $item: $message"
  incr ::passed
}
proc fail {item message} {
  puts "check: FAIL $item: $message"
  incr ::failed
}
proc note {item message} {
  puts "check: note $item: $message"
}

# Run one item
# An error inside an item fails that item, so the other items are still checked.
proc item {name body} {
  if {[catch {uplevel 1 $body} message]} {
    fail $name "could not be checked: $message"
  }
}

proc um {dbu} {
  ord::dbu_to_microns $dbu
}

# Names as the flow writes them into its files, without DEF escapes
proc plain {name} {
  string map {\\ {}} $name
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Show a few members of a long list
proc some {names {count 5}} {
  set text [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append text ", and [expr {[llength $names] - $count}] more"
  }
  return $text
}

# Read the flow's settings: NAME = VALUE lines, with or without export
proc read_settings {file} {
  set settings [dict create]
  set channel [open $file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  return $settings
}

# Read the design
if {![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq ""} {
  error "check: CHECK_LEFS is not set"
}
foreach file [concat [list $def_file $settings_file] $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    error "check: cannot read $file"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set settings [read_settings $settings_file]
puts "check: $level, [file tail $def_file], settings $settings_file, targets $targets_file"

# Stage of the database, from the flow's file name
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
} elseif {![regexp {^([0-9]+)_} [file tail $def_file] -> stage]} {
  error "check: no stage number in [file tail $def_file]; set CHECK_STAGE"
}

# Sort the instances
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# Cells that carry logic, as opposed to taps, end caps and fill
proc is_logic {master} {
  if {[$master isFiller] || [$master isEndCap]} {
    return 0
  }
  expr {[$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}
}

# Find a setting, failing the item that needs a missing one
proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "$name is not set in $::settings_file"
  }
  dict get $::settings $name
}

# Outline
item outline {
  set width [um [$die dx]]
  set height [um [$die dy]]
  lassign $target(outline_um) want_width want_height
  set tolerance $target(outline_tolerance_um)
  set text [format "die %.3f x %.3f um, target %.1f x %.1f um within %.1f um" $width $height $want_width $want_height $tolerance]
  if {abs($width - $want_width) > $tolerance || abs($height - $want_height) > $tolerance} {
    fail outline $text
  } else {
    pass outline $text
  }
}

item "settings outline" {
  set width [setting DIE_WIDTH]
  set height [setting DIE_HEIGHT]
  lassign $target(outline_um) want_width want_height
  set tolerance $target(outline_tolerance_um)
  set text [format "DIE_WIDTH %s, DIE_HEIGHT %s um, target %.1f x %.1f um within %.1f um" $width $height $want_width $want_height $tolerance]
  if {abs($width - $want_width) > $tolerance || abs($height - $want_height) > $tolerance} {
    fail "settings outline" $text
  } else {
    pass "settings outline" $text
  }
}

if {[info exists target(aspect_ratio)]} {
  item "aspect ratio" {
    set ratio [expr {double([$die dx]) / [$die dy]}]
    set settings_ratio [expr {double([setting DIE_WIDTH]) / [setting DIE_HEIGHT]}]
    set text [format "die %.3f:1, settings %.3f:1, target %.2f:1 within %.2f" $ratio $settings_ratio $target(aspect_ratio) $target(aspect_tolerance)]
    if {abs($ratio - $target(aspect_ratio)) > $target(aspect_tolerance) ||
        abs($settings_ratio - $target(aspect_ratio)) > $target(aspect_tolerance)} {
      fail "aspect ratio" $text
    } else {
      pass "aspect ratio" $text
    }
  }
}

# Utilization: cells and macros over the core, taps and fill left out
if {[info exists target(utilization_pct)]} {
  set logic_area 0.0
  foreach inst [concat $cells $macros] {
    set master [$inst getMaster]
    if {[is_logic $master]} {
      set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set logic_area [expr {$logic_area / pow([$block getDbUnitsPerMicron], 2)}]
  lassign $target(utilization_range_pct) low high

  item utilization {
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set value [expr {100.0 * $logic_area / $core_area}]
    set text [format "%.1f%% (%.0f um2 of cells and macros in %.0f um2 of core), target %.0f%%, %.0f to %.0f%% allowed" \
      $value $logic_area $core_area $target(utilization_pct) $low $high]
    if {$value < $low || $value > $high} {
      fail utilization $text
    } else {
      pass utilization $text
    }
  }

  item "settings utilization" {
    set margin [setting CORE_MARGIN]
    set core_area [expr {([setting DIE_WIDTH] - 2 * $margin) * ([setting DIE_HEIGHT] - 2 * $margin)}]
    set value [expr {100.0 * $logic_area / $core_area}]
    set text [format "%.1f%% of the core that DIE_WIDTH, DIE_HEIGHT and CORE_MARGIN give, %.0f to %.0f%% allowed" $value $low $high]
    if {$value < $low || $value > $high} {
      fail "settings utilization" $text
    } else {
      pass "settings utilization" $text
    }
  }
}

# Side of a macro that its signal pins face, from their placed shapes
proc pin_facing {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set shape [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$shape xMin] + [$shape xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$shape yMin] + [$shape yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  set dx [expr {($sum_x / $count - ([$box xMin] + [$box xMax]) / 2.0) / [$box getDX]}]
  set dy [expr {($sum_y / $count - ([$box yMin] + [$box yMax]) / 2.0) / [$box getDY]}]
  if {abs($dx) >= abs($dy)} {
    return [expr {$dx > 0 ? "east" : "west"}]
  }
  return [expr {$dy > 0 ? "north" : "south"}]
}

# Banks of the slice
if {[info exists target(bank_master)]} {
  set banks [dict create]
  set misnamed {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $target(bank_master)} {
      continue
    }
    if {[regexp {banks?[^0-9]*([0-9]+)} [plain [$inst getName]] -> index]} {
      dict set banks $index $inst
    } else {
      lappend misnamed [plain [$inst getName]]
    }
  }

  item "bank count" {
    set text "[dict size $banks] banks of $target(bank_master), target $target(bank_count)"
    if {[dict size $banks] != $target(bank_count) || [llength $misnamed]} {
      if {[llength $misnamed]} {
        append text "; no bank index in [some $misnamed]"
      }
      fail "bank count" $text
    } else {
      pass "bank count" $text
    }
  }

  # Columns: banks that share their west edge
  set columns [dict create]
  dict for {index inst} $banks {
    dict lappend columns [[$inst getBBox] xMin] $index
  }
  set column_edges [lsort -integer [dict keys $columns]]

  item "bank columns" {
    set sizes {}
    foreach edge $column_edges {
      lappend sizes [llength [dict get $columns $edge]]
    }
    set text "[llength $column_edges] columns at x [join [lmap edge $column_edges {format %.3f [um $edge]}] {, }] um, banks in each: [join $sizes {, }]"
    set expected [expr {$target(bank_count) / $target(bank_columns)}]
    if {[llength $column_edges] != $target(bank_columns) || [lsort -unique $sizes] ne $expected} {
      fail "bank columns" "$text; target $target(bank_columns) columns of $expected"
    } else {
      pass "bank columns" $text
    }
  }

  item "bank orientation" {
    set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
    set wrong {}
    dict for {index inst} $banks {
      set want [expr {$index % 2 ? $target(odd_bank) : $target(even_bank)}]
      set box [$inst getBBox]
      set side [expr {([$box xMin] + [$box xMax]) / 2.0 < $centre ? "west" : "east"}]
      set orientation [$inst getOrient]
      set facing [pin_facing $inst]
      if {$orientation ne [dict get $want orientation] || $facing ne [dict get $want facing] || $side ne [dict get $want side]} {
        lappend wrong "bank $index $orientation with pins $facing on the $side side (target [dict get $want orientation], pins [dict get $want facing], [dict get $want side] side)"
      }
    }
    if {[llength $wrong]} {
      fail "bank orientation" [join $wrong "; "]
    } else {
      pass "bank orientation" "even banks west, [dict get $target(even_bank) orientation] with pins east; odd banks east, [dict get $target(odd_bank) orientation] with pins west"
    }
  }

  # Gaps behind the inner columns: from each outer column's inner edge to the inner column
  item "inner gap blockages" {
    if {[llength $column_edges] != 4} {
      error "needs four bank columns"
    }
    set stack_bottom Inf
    set stack_top -Inf
    dict for {index inst} $banks {
      set box [$inst getBBox]
      set stack_bottom [expr {min($stack_bottom, [$box yMin])}]
      set stack_top [expr {max($stack_top, [$box yMax])}]
    }
    set gaps {}
    foreach {outer inner} [list 0 1 3 2] {
      set outer_box [[dict get $banks [lindex [dict get $columns [lindex $column_edges $outer]] 0]] getBBox]
      set inner_box [[dict get $banks [lindex [dict get $columns [lindex $column_edges $inner]] 0]] getBBox]
      if {$outer < $inner} {
        lappend gaps [list [$outer_box xMax] [$inner_box xMin]]
      } else {
        lappend gaps [list [$inner_box xMax] [$outer_box xMin]]
      }
    }
    set problems {}
    foreach gap $gaps {
      lassign $gap west east
      set label [format "gap %.3f to %.3f um" [um $west] [um $east]]
      if {$east <= $west} {
        lappend problems "$label is empty"
        continue
      }
      set covered 0
      foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        set hard [expr {![$blockage isSoft] && [$blockage getMaxDensity] == 0}]
        if {$hard && [$box xMin] <= $west && [$box xMax] >= $east && [$box yMin] <= $stack_bottom && [$box yMax] >= $stack_top} {
          set covered 1
        }
      }
      if {!$covered} {
        lappend problems "$label has no hard placement blockage over the bank stack"
      }
      set inside {}
      foreach inst $cells {
        set box [$inst getBBox]
        if {[$box xMax] > $west && [$box xMin] < $east && [$box yMax] > $stack_bottom && [$box yMin] < $stack_top} {
          lappend inside [plain [$inst getName]]
        }
      }
      if {[llength $inside]} {
        lappend problems "$label holds [llength $inside] cells ([some $inside 3])"
      }
    }
    if {[llength $problems]} {
      fail "inner gap blockages" [join $problems "; "]
    } else {
      pass "inner gap blockages" "[join [lmap gap $gaps {format "%.3f to %.3f um" [um [lindex $gap 0]] [um [lindex $gap 1]]}] { and }], hard blockages, no cells"
    }
  }
}

# Slices and pointer macros of the top
if {[info exists target(slice_master)]} {
  set slices [dict create]
  set pointers {}
  foreach inst $macros {
    set master_name [[$inst getMaster] getName]
    if {$master_name eq $target(slice_master) && [regexp {slice[^0-9]*([0-9]+)} [plain [$inst getName]] -> index]} {
      dict set slices $index $inst
    } elseif {$master_name eq $target(pointer_master)} {
      lappend pointers $inst
    }
  }

  item "slice row" {
    set indices [lsort -integer [dict keys $slices]]
    set problems {}
    set expected {}
    for {set index 0} {$index < $target(slice_count)} {incr index} {
      lappend expected $index
    }
    if {$indices ne $expected} {
      error "slices $indices, target $expected"
    }
    set previous ""
    dict for {index inst} [lsort -stride 2 -integer -index 0 $slices] {
      set box [$inst getBBox]
      if {[$inst getOrient] ne $target(slice_orientation)} {
        lappend problems "slice $index is [$inst getOrient], target $target(slice_orientation)"
      }
      if {$previous ne ""} {
        if {[$box xMin] <= [[[dict get $slices $previous] getBBox] xMax]} {
          lappend problems "slice $index is not east of slice $previous"
        }
        if {[$box yMin] != [[[dict get $slices $previous] getBBox] yMin]} {
          lappend problems "slice $index is not level with slice $previous"
        }
      }
      set previous $index
    }
    if {[llength $problems]} {
      fail "slice row" [join $problems "; "]
    } else {
      pass "slice row" "slices $indices west to east at one height, all $target(slice_orientation)"
    }
  }

  # Width of the space between two slices
  proc spacing {slices pair} {
    lassign $pair west east
    um [expr {[[[dict get $slices $east] getBBox] xMin] - [[[dict get $slices $west] getBBox] xMax]}]
  }

  item channels {
    set problems {}
    set widths {}
    foreach pair $target(channels) {
      set width [spacing $slices $pair]
      lappend widths [format "%s|%s %.3f um" {*}$pair $width]
      if {$width > $target(channel_max_um) || $width < 0} {
        lappend problems [format "channel %s|%s is %.3f um, at most %.1f" {*}$pair $width $target(channel_max_um)]
      }
    }
    if {[llength $problems]} {
      fail channels [join $problems "; "]
    } else {
      pass channels "[join $widths {, }], at most $target(channel_max_um) um"
    }
  }

  item "centre column" {
    set width [spacing $slices $target(centre_column)]
    lassign $target(centre_column_um) low high
    lassign $target(centre_column) west east
    set west_edge [[[dict get $slices $west] getBBox] xMax]
    set east_edge [[[dict get $slices $east] getBBox] xMin]
    set outside {}
    foreach pointer $pointers {
      set box [$pointer getBBox]
      if {[$box xMin] < $west_edge || [$box xMax] > $east_edge} {
        lappend outside [plain [$pointer getName]]
      }
    }
    set text [format "%.3f um between slices %s and %s, %.0f to %.0f allowed; %d pointer macros" $width $west $east $low $high [llength $pointers]]
    if {$width < $low || $width > $high || [llength $pointers] != $target(pointer_count) || [llength $outside]} {
      if {[llength $outside]} {
        append text ", outside the column: [some $outside]"
      }
      fail "centre column" "$text, target $target(pointer_count) inside it"
    } else {
      pass "centre column" "$text, inside it"
    }
  }

  item strips {
    set bottom Inf
    set top -Inf
    dict for {index inst} $slices {
      set box [$inst getBBox]
      set bottom [expr {min($bottom, [$box yMin])}]
      set top [expr {max($top, [$box yMax])}]
    }
    set south [um [expr {$bottom - [$die yMin]}]]
    set north [um [expr {[$die yMax] - $top}]]
    lassign $target(south_strip_um) south_low south_high
    lassign $target(north_strip_um) north_low north_high
    set text [format "south strip %.3f um (%.0f to %.0f), north strip %.3f um (%.0f to %.0f)" \
      $south $south_low $south_high $north $north_low $north_high]
    if {$south < $south_low || $south > $south_high || $north < $north_low || $north > $north_high} {
      fail strips $text
    } else {
      pass strips $text
    }
  }
}

# Halos: no cell closer to a macro than the halo
item "macro halos" {
  lassign $target(macro_halo_um) halo_x halo_y
  set halo_x [ord::microns_to_dbu $halo_x]
  set halo_y [ord::microns_to_dbu $halo_y]
  set inside {}
  foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo_x}]
    set x1 [expr {[$box xMax] + $halo_x}]
    set y0 [expr {[$box yMin] - $halo_y}]
    set y1 [expr {[$box yMax] + $halo_y}]
    foreach inst $cells {
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend inside "[plain [$inst getName]] by [plain [$macro getName]]"
      }
    }
  }
  set text "[llength $macros] macros, halo [lindex $target(macro_halo_um) 0] x [lindex $target(macro_halo_um) 1] um"
  if {[llength $inside]} {
    fail "macro halos" "$text; [llength $inside] cells inside: [some $inside 3]"
  } else {
    pass "macro halos" "$text, no cell inside"
  }
}

item "settings halos" {
  lassign $target(macro_halo_um) halo_x halo_y
  set x [setting MACRO_ROWS_HALO_X]
  set y [setting MACRO_ROWS_HALO_Y]
  set text "MACRO_ROWS_HALO_X $x, MACRO_ROWS_HALO_Y $y um, at least $halo_x and $halo_y"
  if {$x < $halo_x || $y < $halo_y} {
    fail "settings halos" $text
  } else {
    pass "settings halos" $text
  }
}

# Pins: the edge that each signal pin lies on
set pin_edges [dict create]
set pin_boxes [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set edge none
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_boxes $name $box
      if {[$box yMax] >= [$die yMax]} {
        set edge north
      } elseif {[$box yMin] <= [$die yMin]} {
        set edge south
      } elseif {[$box xMin] <= [$die xMin]} {
        set edge west
      } elseif {[$box xMax] >= [$die xMax]} {
        set edge east
      }
    }
  }
  dict set pin_edges $name $edge
}

foreach side {north south} {
  item "pins $side" {
    set patterns $target(pins_$side)
    set count 0
    set wrong {}
    dict for {name edge} $pin_edges {
      if {![matches_any $name $patterns]} {
        continue
      }
      incr count
      if {$edge ne $side} {
        lappend wrong "$name on $edge"
      }
    }
    if {$count == 0} {
      fail "pins $side" "no pin matches $patterns"
    } elseif {[llength $wrong]} {
      fail "pins $side" "[llength $wrong] of $count pins ($patterns) off the $side edge: [some $wrong]"
    } else {
      pass "pins $side" "$count pins ($patterns) on the $side edge"
    }
  }
}
set unassigned {}
dict for {name edge} $pin_edges {
  if {![matches_any $name [concat $target(pins_north) $target(pins_south)]]} {
    lappend unassigned "$name ($edge)"
  }
}
if {[llength $unassigned]} {
  note pins "no side is set for [some $unassigned]"
}

# Field pins: slice, lane, bit order west to east, each slice's above it
if {[info exists target(field_bus)]} {
  item "field pin order" {
    set bits {}
    dict for {name box} $pin_boxes {
      if {[regexp "^$target(field_bus)\\\[(\[0-9\]+)\\\]\$" $name -> bit]} {
        lappend bits [list $bit [expr {([$box xMin] + [$box xMax]) / 2}]]
      }
    }
    set bits [lsort -integer -index 0 $bits]
    if {[llength $bits] != $target(slice_count) * $target(field_bits_per_slice)} {
      error "[llength $bits] $target(field_bus) pins, target [expr {$target(slice_count) * $target(field_bits_per_slice)}]"
    }
    set problems {}
    set previous -Inf
    foreach entry $bits {
      lassign $entry bit x
      if {$x <= $previous} {
        lappend problems "$target(field_bus)\[$bit\] is not east of bit [expr {$bit - 1}]"
      }
      set previous $x
      set slice [expr {$bit / $target(field_bits_per_slice)}]
      set box [[dict get $slices $slice] getBBox]
      if {$x < [$box xMin] || $x > [$box xMax]} {
        lappend problems "$target(field_bus)\[$bit\] is not above slice $slice"
      }
    }
    if {[llength $problems]} {
      fail "field pin order" "[llength $problems] pins out of order: [some $problems 3]"
    } else {
      pass "field pin order" "[llength $bits] pins west to east in slice, lane and bit order, each above its slice"
    }
  }
}

# Routing layers
proc level_of {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name"
  }
  $layer getRoutingLevel
}
set max_signal [level_of $target(max_signal_layer)]

item "settings routing layer" {
  set layer [setting MAX_ROUTING_LAYER]
  if {[level_of $layer] != $max_signal} {
    fail "settings routing layer" "MAX_ROUTING_LAYER $layer, target $target(max_signal_layer)"
  } else {
    pass "settings routing layer" "MAX_ROUTING_LAYER $layer"
  }
}

item "signal layers" {
  set high {}
  dict for {name box} $pin_boxes {
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $max_signal} {
      lappend high "pin $name on [$layer getName]"
    }
  }
  set wired 0
  set layer_opcodes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$opcode in $layer_opcodes} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $max_signal} {
        lappend high "net [plain [$net getName]] on [$layer getName]"
        break
      }
    }
  }
  set text "pins and $wired routed nets up to $target(max_signal_layer)"
  if {[llength $high]} {
    fail "signal layers" "[llength $high] above $target(max_signal_layer): [some $high]"
  } else {
    pass "signal layers" $text
  }
}

item "supply layers" {
  set layers [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        dict incr layers [[$box getTechLayer] getName]
      }
    }
  }
  set used [lsort -dictionary [dict keys $layers]]
  set problems {}
  foreach layer $target(supply_layers) {
    if {![dict exists $layers $layer]} {
      lappend problems "no supply strap on $layer"
    }
  }
  foreach layer $used {
    if {[level_of $layer] > [level_of [lindex $target(supply_layers) end]]} {
      lappend problems "supply on $layer, above [lindex $target(supply_layers) end]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target(supply_pin_layer)} {
          lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName], target $target(supply_pin_layer)"
          break
        }
      }
    }
  }
  if {[llength $used] == 0} {
    lappend problems "no supply straps"
  }
  if {[llength $problems]} {
    fail "supply layers" [join [lsort -unique $problems] "; "]
  } else {
    pass "supply layers" "supply on [join $used {, }], up to [lindex $target(supply_layers) end], pins on $target(supply_pin_layer)"
  }
}

# Scan: flops by clock
# A flop's clock is the input port that its clock pin reaches back to, through buffers,
# inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops [dict create]
set flop_clock [dict create]
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![matches_any $master $target(flop_cells)]} {
    continue
  }
  set name [plain [$inst getName]]
  dict set flops $name $inst
  set clock_pin [$inst findITerm CLK]
  dict set flop_clock $name [expr {$clock_pin eq "NULL" ? "" : [clock_port [$clock_pin getNet]]}]
}
set exempt [dict create]
dict for {name inst} $flops {
  if {[matches_any $name $target(reset_synchronizers)]} {
    dict set exempt $name 1
  }
}
set by_clock [dict create]
dict for {name clock} $flop_clock {
  if {![dict exists $exempt $name]} {
    dict lappend by_clock $clock $name
  }
}
puts "check: [dict size $flops] flops, [dict size $exempt] reset synchronizer flops, by clock: [join [lmap {clock names} $by_clock {format "%s %d" [expr {$clock eq "" ? "none" : $clock}] [llength $names]}] {, }]"

item "scan clocks" {
  set problems {}
  dict for {clock names} $by_clock {
    if {$clock ni $target(scan_clocks)} {
      lappend problems "[llength $names] flops on [expr {$clock eq "" ? "no clock port" : $clock}], such as [some $names 2]"
    }
  }
  if {[llength $problems]} {
    fail "scan clocks" [join $problems "; "]
  } else {
    pass "scan clocks" "every flop on [join [dict keys $by_clock] { or }]"
  }
}

# Scan chains in the settings: ports by clock, and the flops that each chain would get
item "settings scan chains" {
  set chains [setting SCAN_CHAINS]
  set problems {}
  set counts {}
  dict for {clock names} $by_clock {
    if {![dict exists $chains $clock]} {
      lappend problems "no chains for the [llength $names] flops on $clock"
      continue
    }
    set ports [llength [dict get $chains $clock]]
    set per_chain [expr {([llength $names] + $ports - 1) / $ports}]
    lappend counts "$clock [llength $names] flops on $ports chains, $per_chain each"
    if {$per_chain > $target(scan_chain_max)} {
      lappend problems "$clock needs chains of $per_chain flops, over $target(scan_chain_max)"
    }
  }
  set all_ports [concat {*}[dict values $chains]]
  if {[llength [lsort -unique $all_ports]] != [llength $all_ports]} {
    lappend problems "a scan port serves two chains"
  }
  if {[llength $problems]} {
    fail "settings scan chains" [join $problems "; "]
  } else {
    pass "settings scan chains" [join $counts "; "]
  }
}

# Scan flops: every flop but the reset synchronizers is swapped once the floorplan is done
item "scan flops" {
  set plain_flops {}
  set scanned_exempt {}
  dict for {name inst} $flops {
    set scan [matches_any [[$inst getMaster] getName] $target(scan_cells)]
    if {[dict exists $exempt $name]} {
      if {$scan} {
        lappend scanned_exempt $name
      }
    } elseif {!$scan} {
      lappend plain_flops $name
    }
  }
  if {[llength $plain_flops] || [llength $scanned_exempt]} {
    set problems {}
    if {[llength $plain_flops]} {
      lappend problems "[llength $plain_flops] flops are not scan flops: [some $plain_flops 3]"
    }
    if {[llength $scanned_exempt]} {
      lappend problems "reset synchronizer flops are scan flops: [some $scanned_exempt 3]"
    }
    fail "scan flops" [join $problems "; "]
  } else {
    pass "scan flops" "[expr {[dict size $flops] - [dict size $exempt]}] scan flops, [dict size $exempt] reset synchronizer flops left plain"
  }
}

# Scan chains in the database: from each scan_in port through scan inputs to its scan_out port
# Follow a net through buffers and inverters to the scan inputs and output ports that it reaches
proc scan_loads {net} {
  set flops {}
  set ports {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SI"} {
        lappend flops [plain [$inst getName]]
      } elseif {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  list $flops $ports
}

# Find the chain file beside the database: the stage's own trace, else the one of stitching.
# A file beside an earlier stage's database belongs to a later stage and is left out.
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
} elseif {$stage < $target(stitch_stage)} {
  set chain_file ""
} else {
  set chain_file [file join [file dirname $def_file] [file rootname [file tail $def_file]]_scan_chains.txt]
  if {![file exists $chain_file]} {
    set chain_file [file join [file dirname $def_file] scan_chains.txt]
  }
}

puts "check: chain file [expr {$chain_file eq "" ? "none at stage $stage" : $chain_file}]"

# Read the chain file: each chain's header, then its flops from scan_in to scan_out, each
# maybe with a count of inverters
set file_chains [dict create]
set file_flops [dict create]
if {$chain_file ne "" && [file exists $chain_file]} {
  set channel [open $chain_file]
  set current ""
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain\s+\S+\s+(\S+)\s+scan_in\[([0-9]+)\]\s+(\S+)\s+([0-9]+)$} $line -> clock port scan_out count]} {
      set current $port
      dict set file_chains $port [dict create clock $clock count $count]
      dict set file_flops $port {}
    } elseif {$current ne "" && [regexp {^\s+(\S+)(\s+[0-9]+)?$} $line -> flop]} {
      dict lappend file_flops $current $flop
    } elseif {$current ne "" && [regexp {^end\s+\S+(\s+[0-9]+)?$} $line]} {
      set current ""
    } else {
      close $channel
      error "check: cannot read this line of $chain_file: $line"
    }
  }
  close $channel
}

# Trace the stitched chains
set db_chains [dict create]
set db_ends [dict create]
set trace_problems {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set net [$bterm getNet]
  set order {}
  set seen [dict create]
  while {1} {
    lassign [scan_loads $net] next ports
    if {[llength $next] == 0} {
      break
    }
    if {[llength $next] > 1} {
      lappend trace_problems "scan_in\[$port\]: [expr {[llength $order] ? [lindex $order end] : "the port"}] feeds [llength $next] scan inputs"
      break
    }
    set flop [lindex $next 0]
    if {[dict exists $seen $flop]} {
      lappend trace_problems "scan_in\[$port\]: the chain loops at $flop"
      break
    }
    dict set seen $flop 1
    lappend order $flop
    set net [[[dict get $flops $flop] findITerm QN] getNet]
  }
  if {[llength $order]} {
    dict set db_chains $port $order
    dict set db_ends $port $ports
  }
}

set chain_items {"scan chain file" "scan chain length" "scan chain clocks" "scan chain ends" "scan coverage"}
if {[dict size $db_chains] == 0 && [dict size $file_chains] == 0} {
  foreach name $chain_items {
    if {$stage >= $target(stitch_stage)} {
      fail $name "not stitched yet, at stage $stage, after the stitching stage $target(stitch_stage)"
    } else {
      note $name "not stitched yet, at stage $stage; chains are stitched at stage $target(stitch_stage)"
    }
  }
} else {
  item "scan chain file" {
    set problems {}
    if {[dict size $file_chains] == 0} {
      lappend problems "no chains listed in [expr {$chain_file eq "" ? "a chain file" : $chain_file}]"
    }
    foreach port [lsort -integer -unique [concat [dict keys $file_chains] [dict keys $db_chains]]] {
      if {![dict exists $file_chains $port]} {
        lappend problems "chain $port is stitched but not listed"
        continue
      }
      if {![dict exists $db_chains $port]} {
        lappend problems "chain $port is listed but not stitched"
        continue
      }
      set listed [dict get $file_flops $port]
      set traced [dict get $db_chains $port]
      if {[llength $listed] != [dict get $file_chains $port count]} {
        lappend problems "chain $port lists [llength $listed] flops under a count of [dict get $file_chains $port count]"
      }
      if {$listed ne $traced} {
        set position 0
        while {[lindex $listed $position] eq [lindex $traced $position]} {
          incr position
        }
        lappend problems "chain $port differs from the database at flop [expr {$position + 1}] ([lindex $listed $position] listed, [lindex $traced $position] stitched)"
      }
      if {"scan_out\[$port\]" ni [dict get $db_ends $port]} {
        lappend problems "chain $port does not reach scan_out\[$port\]"
      }
    }
    set problems [concat $problems $trace_problems]
    if {[llength $problems]} {
      fail "scan chain file" [join $problems "; "]
    } else {
      pass "scan chain file" "[dict size $db_chains] chains listed in [file tail $chain_file] as stitched, each from scan_in to its scan_out"
    }
  }

  # The remaining items judge both the stitched and the listed chains
  set sources [dict create stitched $db_chains listed $file_flops]

  item "scan chain length" {
    set long {}
    set lengths {}
    dict for {source chains} $sources {
      dict for {port chain} $chains {
        lappend lengths [llength $chain]
        if {[llength $chain] > $target(scan_chain_max)} {
          lappend long "$source chain $port has [llength $chain] flops"
        }
      }
    }
    if {[llength $long]} {
      fail "scan chain length" "[join $long {; }], at most $target(scan_chain_max)"
    } else {
      pass "scan chain length" "chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, at most $target(scan_chain_max)"
    }
  }

  item "scan chain clocks" {
    set mixed {}
    dict for {source chains} $sources {
      dict for {port chain} $chains {
        set clocks [dict create]
        foreach flop $chain {
          if {![dict exists $flop_clock $flop]} {
            lappend mixed "$source chain $port names $flop, which is no flop of the database"
            continue
          }
          dict set clocks [dict get $flop_clock $flop] 1
        }
        if {[dict exists $file_chains $port]} {
          dict set clocks [dict get $file_chains $port clock] 1
        }
        if {[dict size $clocks] > 1} {
          lappend mixed "$source chain $port mixes [join [dict keys $clocks] { and }]"
        }
      }
    }
    if {[llength $mixed]} {
      fail "scan chain clocks" [join [lsort -unique $mixed] "; "]
    } else {
      pass "scan chain clocks" "every chain on one clock, the one it is listed under"
    }
  }

  item "scan chain ends" {
    set bad {}
    dict for {source chains} $sources {
      dict for {port chain} $chains {
        set last [lindex $chain end]
        if {[matches_any $last $target(synchronizer_first_stages)]} {
          lappend bad "$source chain $port ends on $last"
        }
      }
    }
    if {[llength $bad]} {
      fail "scan chain ends" "[join $bad {; }], a synchronizer's first stage"
    } else {
      pass "scan chain ends" "no chain ends on a synchronizer's first stage"
    }
  }

  item "scan coverage" {
    set problems {}
    dict for {source chains} $sources {
      set on_chain [dict create]
      set twice {}
      dict for {port chain} $chains {
        foreach flop $chain {
          if {[dict exists $on_chain $flop]} {
            lappend twice $flop
          }
          dict set on_chain $flop $port
        }
      }
      set missing {}
      set exempt_on {}
      dict for {name inst} $flops {
        if {[dict exists $exempt $name]} {
          if {[dict exists $on_chain $name]} {
            lappend exempt_on $name
          }
        } elseif {![dict exists $on_chain $name]} {
          lappend missing $name
        }
      }
      if {[llength $missing]} {
        lappend problems "[llength $missing] flops on no $source chain: [some $missing 3]"
      }
      if {[llength $twice]} {
        lappend problems "[llength $twice] flops on two $source chains: [some $twice 3]"
      }
      if {[llength $exempt_on]} {
        lappend problems "reset synchronizer flops on a $source chain: [some $exempt_on 3]"
      }
    }
    if {[llength $problems]} {
      fail "scan coverage" [join $problems "; "]
    } else {
      pass "scan coverage" "every flop stitched and listed once, [dict size $exempt] reset synchronizer flops left off"
    }
  }
}

puts "check: $level [file tail $def_file]: $passed items passed, $failed items failed"
if {$failed} {
  exit 1
}
exit 0
