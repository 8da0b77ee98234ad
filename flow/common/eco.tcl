# Functional ECO on the routed level

# The plan from scripts/eco_cones.py lists the cells to add, with the database pins or new nets
# that feed them, and the register pins to move onto the new logic. Every other cell keeps its
# place, and only the nets whose pins changed are routed again.
set ::corners {ss ff}
source flow/common/setup.tcl
set base $::env(ECO_BASE)
set plan $::env(ECO_PLAN)
puts "flow: ECO of $base with $plan"
read_db $base
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Read the plan
set new_cells {}
set connects {}
proc eco_cell {name master output net inputs} {
  lappend ::new_cells [list $name $master $output $net $inputs]
}
proc eco_connect {instance pin reference} {
  lappend ::connects [list $instance $pin $reference]
}
source $plan
puts "flow: plan of [llength $new_cells] cells and [llength $connects] register pins"
if {![llength $connects]} {
  error "eco: the plan moves no register pin"
}

# Take the fill out, so that the new cells find room
remove_fillers
global_route -start_incremental

# Resolve a reference of the plan to a net of the database
proc eco_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    pin {
      set instance [$block findInst $name]
      if {$instance eq "NULL"} {
        error "eco: no cell $name in the database"
      }
      set iterm [$instance findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: no net on $name/$pin"
      }
      return [$iterm getNet]
    }
    default {
      error "eco: reference $reference is not a net or a pin"
    }
  }
}

# Record the nets whose pins change, for routing
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

# Create the new cells and their nets
foreach item $new_cells {
  lassign $item name master_name output net_name inputs
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "eco: a cell $name is in the database already"
  }
  set instance [odb::dbInst_create $block $master $name]
  set net [eco_net [list net $net_name]]
  [$instance findITerm $output] connect $net
  touch $net
  foreach {pin reference} $inputs {
    set net [eco_net $reference]
    [$instance findITerm $pin] connect $net
    touch $net
  }
}

# Move the register pins onto the new logic
set lost_load {}
foreach item $connects {
  lassign $item name pin reference
  set instance [$block findInst $name]
  if {$instance eq "NULL"} {
    error "eco: no register $name in the database"
  }
  set iterm [$instance findITerm $pin]
  touch [$iterm getNet]
  lappend lost_load [$iterm getNet]
  $iterm disconnect
  set net [eco_net $reference]
  $iterm connect $net
  touch $net
}

# Sweep the logic that the moved pins left without a load, hold buffers of the old paths included
# Only drivers of nets that lost a load are looked at, so that no cell outside the change goes.
proc drives_nothing {instance} {
  set outputs 0
  foreach iterm [$instance getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}
set removed {}
set candidates [lmap net $lost_load { driver_of $net }]
while {[llength $candidates]} {
  set name [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  set instance [expr {$name eq "" ? "NULL" : [$block findInst $name]}]
  if {$instance eq "NULL"} {
    continue
  }
  set master [$instance getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL|FILLER|DECAP)} [$master getName]]
      || [string match eco_* [$instance getName]] || [$instance isDoNotTouch] || ![drives_nothing $instance]} {
    continue
  }
  set inputs {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    touch $net
    if {$net ne "NULL" && [$iterm isInputSignal] && [$net getSigType] ni {POWER GROUND}} {
      lappend inputs $net
    }
  }
  lappend removed "[$instance getName] [$master getName]"
  odb::dbInst_destroy $instance
  foreach net $inputs {
    lappend candidates [driver_of $net]
  }
}
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
puts "flow: [llength $new_cells] cells added, [llength $removed] cells swept"

# Place each new cell at the middle of the pins that it connects to
foreach item $new_cells {
  set instance [$block findInst [lindex $item 0]]
  set xs {}
  set ys {}
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_instance [$other getInst]
      if {$other_instance eq $instance || ![$other_instance isPlaced]} {
        continue
      }
      lassign [$other_instance getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    continue
  }
  $instance setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
    [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
  $instance setPlacementStatus PLACED
}
foreach item $new_cells {
  set instance [$block findInst [lindex $item 0]]
  if {![$instance isPlaced]} {
    error "eco: [lindex $item 0] has no placed neighbour to start from"
  }
}

# Buffer the new nets of high fanout
# Synthesis leaves fanout to the layout's repair, which the ECO does not run on the whole design.
# The loads of such a net are split in halves across their longer side until each group has at
# most 16, and each group gets a buffer at its middle.
proc load_box {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] \
    [tcl::mathfunc::max {*}$ys] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
    [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
proc load_groups {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  lassign [load_box $iterms] x0 y0 x1 y1
  set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
  set sorted [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
  }} $axis] $iterms]
  set half [expr {[llength $sorted] / 2}]
  return [concat [load_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [load_groups [lrange $sorted $half end] $limit]]
}
set buffer_master [$db findMaster BUFx4f_ASAP7_75t_R]
set buffer_count 0
foreach item $new_cells {
  set net [$block findNet [lindex $item 3]]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] <= 16} {
    continue
  }
  foreach group [load_groups $loads 16] {
    set name eco_buffer_$buffer_count
    set buffered [odb::dbNet_create $block eco_buffered_$buffer_count]
    set buffer [odb::dbInst_create $block $buffer_master $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $buffered
    }
    lassign [load_box $group] x0 y0 x1 y1 x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    touch $buffered
    lappend new_cells [list $name BUFx4f_ASAP7_75t_R Y eco_buffered_$buffer_count {}]
    incr buffer_count
  }
}
puts "flow: $buffer_count buffers on the new nets of high fanout"

# Legalise the new cells with every other cell locked
set new_names [lmap item $new_cells { lindex $item 0 }]
set statuses {}
foreach instance [$block getInsts] {
  if {[$instance getName] in $new_names} {
    continue
  }
  lappend statuses $instance [$instance getPlacementStatus]
  if {[$instance getPlacementStatus] in {PLACED SUGGESTED}} {
    $instance setPlacementStatus LOCKED
  }
}
global_connect
detailed_placement
foreach {instance status} $statuses {
  $instance setPlacementStatus $status
}
check_placement -verbose

# Route the touched nets again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $touched] nets to route again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_congestion.rpt]
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# Fill, connect and check
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set drc_file [file join $::env(REPORTS_DIR) eco_drc.rpt]
detailed_route -check_only -output_drc $drc_file
set drc_count 0
if {[file exists $drc_file]} {
  set in [open $drc_file]
  foreach line [split [read $in] "\n"] {
    if {[string match violation* [string trim $line]]} {
      incr drc_count
    }
  }
  close $in
}
puts "flow: $drc_count router DRC violations after the ECO"
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) eco_antenna.rpt]]
puts "flow: $antenna_violations antenna violations after the ECO"

# Record what changed
set out [open [file join $::env(RESULTS_DIR) eco_changes.txt] w]
foreach item $new_cells {
  puts $out "added [lindex $item 0] [lindex $item 1]"
}
foreach item $removed {
  puts $out "removed $item"
}
foreach name [lsort [dict keys $touched]] {
  puts $out "rerouted $name"
}
close $out

# Trace the scan chains as routed
if {[info exists ::env(SCAN_CHAINS)]} {
  source flow/common/scan_trace.tcl
}

# Save the database, its DEF and netlists
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
write_verilog -include_pwr_gnd [file join $::env(RESULTS_DIR) 6_final_pg.v]
