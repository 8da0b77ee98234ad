# Metal-only ECO on the routed level

# The plan (ECO_PLAN) takes spare cells by query and rewires their pins. No cell is added, removed,
# resized or moved, and the fill stays: only the nets whose pins change are routed again.
set ::corners {ss ff}
source flow/common/setup.tcl
set base $::env(ECO_BASE)
set plan $::env(ECO_PLAN)
puts "flow: ECO of $base with $plan"
read_db $base
set ::clock_tree_built 1
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Count the cells and keep their places, to show at the end that none moved
set start_cells [dict create]
foreach instance [$block getInsts] {
  dict set start_cells [$instance getName] [list [[$instance getMaster] getName] {*}[$instance getLocation]]
}

# Find a cell or a net of the database
proc cell {name} {
  set instance [[ord::get_db_block] findInst $name]
  if {$instance eq "NULL"} {
    error "eco: no cell $name"
  }
  return $instance
}

proc pin_net {name pin} {
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on $name/$pin"
  }
  return [$iterm getNet]
}

# Driver of a net, as a cell name and pin
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
  return ""
}

# Clock port at the root of a clock pin's net, through buffers, inverters and clock gates
proc clock_root {net} {
  for {set depth 0} {$depth < 30 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    lassign [driver $net] name pin
    if {$name eq ""} {
      return ""
    }
    set instance [cell $name]
    set input [expr {[string match ICG* [[$instance getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$instance findITerm $input]
    if {$iterm eq "NULL"} {
      return ""
    }
    set net [$iterm getNet]
  }
  return ""
}

# A spare is free while each of its inputs but the scan and clock pins hangs on a tie cell and
# its output drives nothing but the scan chain
proc spare_is_free {instance} {
  foreach iterm [$instance getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $pin in {CLK SI SE}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [driver $net] name
      if {$name eq "" || ![string match TIE* [[[cell $name] getMaster] getName]]} {
        return 0
      }
    } elseif {[$iterm isOutputSignal] && ![scan_only $net]} {
      return 0
    }
  }
  return 1
}

# A net that reaches only scan inputs, through the buffers and inverters that repair put on a chain
proc scan_only {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach other [$net getITerms] {
    if {![$other isInputSignal] || [[$other getMTerm] getName] eq "SI"} {
      continue
    }
    set instance [$other getInst]
    if {[string match spare_* [$instance getName]]
        || ![regexp {^(BUF|HB|INV|CKINV)} [[$instance getMaster] getName]]} {
      return 0
    }
    set output [$instance findITerm Y]
    if {[$output getNet] eq "NULL" || ![scan_only [$output getNet]]} {
      return 0
    }
  }
  return 1
}

# Take the free spare of a master that lies nearest to the middle of some cells; a flop must sit
# on the given clock
set ::taken {}
proc take_spare {pattern near {clock ""}} {
  set xs {}
  set ys {}
  foreach name $near {
    lassign [[cell $name] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set x0 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y0 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set best_distance 0
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {![string match spare_* $name] || $name in $::taken
        || ![string match $pattern [[$instance getMaster] getName]] || ![spare_is_free $instance]} {
      continue
    }
    if {$clock ne "" && [clock_root [[$instance findITerm CLK] getNet]] ne $clock} {
      continue
    }
    lassign [$instance getLocation] x y
    set distance [expr {abs($x - $x0) + abs($y - $y0)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no free spare $pattern [expr {$clock eq "" ? "" : "on $clock "}]near $near"
  }
  lappend ::taken $best
  # Spare gates stand dont_touch against repair; the plan may rewire them
  [cell $best] setDoNotTouch 0
  puts [format "eco: took %s (%s) %.1f um from %s" $best [[[cell $best] getMaster] getName] \
    [expr {$best_distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] [lindex $near 0]]
  return $best
}

# Move a pin onto a net, made if it is new; both nets are routed again
set ::touched [dict create]
set ::rewired {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}
proc connect {name pin net_name} {
  set block [ord::get_db_block]
  set iterm [[cell $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $name has no pin $pin"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $net_name]
  }
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  touch $old
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
  lappend ::rewired [list $name $pin $old_name $net_name]
}

# Apply the plan
source $plan
puts "flow: [llength $::taken] spares taken, [llength $::rewired] pins rewired, [dict size $::touched] nets touched"

# Drop nets that the rewiring left without pins
foreach net [$block getNets] {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]] && ![$net isSpecial]} {
    dict unset ::touched [$net getName]
    odb::dbNet_destroy $net
  }
}

# Route the touched nets again, and only those
global_route -start_incremental
foreach name [dict keys $::touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $::touched] nets to route again"
global_route -end_incremental -congestion_report_file [file join $::env(REPORTS_DIR) eco_congestion.rpt]
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) eco_route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# Check that no cell was added, removed, resized or moved
set changed 0
set found 0
foreach instance [$block getInsts] {
  set name [$instance getName]
  if {![dict exists $start_cells $name]} {
    puts "eco: added $name"
    incr changed
    continue
  }
  incr found
  if {[dict get $start_cells $name] ne [list [[$instance getMaster] getName] {*}[$instance getLocation]]} {
    puts "eco: resized or moved $name"
    incr changed
  }
}
if {$found != [dict size $start_cells]} {
  puts "eco: [expr {[dict size $start_cells] - $found}] cells removed"
  incr changed
}
if {$changed} {
  error "eco: the cells are not those of the base"
}
puts "flow: [dict size $start_cells] cells, none added, removed, resized or moved"

# Router checks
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
puts $out "# Generated by flow/common/eco.tcl from $plan: spares taken, pins rewired (cell pin old new), nets routed again"
foreach name $::taken {
  puts $out "spare $name [[[cell $name] getMaster] getName]"
}
foreach item $::rewired {
  puts $out "rewired [join $item { }]"
}
foreach name [lsort [dict keys $::touched]] {
  puts $out "routed $name"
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

# Time the ECO at both corners on the router's parasitics
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(RESULTS_DIR) 6_final_router.spef]
read_spef [file join $::env(RESULTS_DIR) 6_final_router.spef]
report_stage 6_final
foreach item $::rewired {
  lassign $item name pin
  if {[[[cell $name] findITerm $pin] isInputSignal]} {
    report_checks -through [get_pins "[string map {\\ \\\\} $name]/$pin"] -format full_clock_expanded -digits 1
  }
}
write_sdc [file join $::env(RESULTS_DIR) 6_final.sdc]
