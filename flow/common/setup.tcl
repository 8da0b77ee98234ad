# Flow setup

set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set level_dir [file join flow $design]
file mkdir $results $reports

# Read technology, cells and macros
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}

# Read the slow corner alone, or the corners that the stage names in ::corners
if {[info exists ::corners]} {
  if {[llength $::corners] > 1} {
    define_corners {*}$::corners
  }
  foreach corner $::corners {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
      if {[llength $::corners] > 1} {
        read_liberty -corner $corner $lib
      } else {
        read_liberty $lib
      }
    }
  }
} else {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Run a hook of the flow's variables, if one is set
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "flow: hook $name ($::env($name))"
    source $::env($name)
  }
}

# Read the constraints of the modes that the stage times
# Layout stages time sign-off's modes: func alone with one corner, and func and shift at every
# corner with several, so that hold repair also sees the shift mode's paths through the reset
# bypass and the scan chains. A session that sets SIGNOFF_MODE reads that mode alone, and one
# that sets ::view_constraints reads the views' constraints (SIGNOFF_MODE unset).
proc read_constraints {} {
  if {[info exists ::view_constraints] && $::view_constraints} {
    read_sdc $::env(SDC_FILE)
    set_clocks_propagated
    return
  }
  if {[info exists ::env(SIGNOFF_MODE)]} {
    read_sdc $::env(SDC_FILE)
    set_clocks_propagated
    return
  }
  set several [expr {[info exists ::corners] && [llength $::corners] > 1}]
  set modes [expr {$several ? {func shift} : {func}}]
  foreach mode $modes {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc -mode $mode $::env(SDC_FILE)
    if {$mode eq "func"} {
      # Leave scan_en free in func, so that its buffer tree is timed and repaired for slew. Held
      # at 0, its nets got no slew in the timer, and sign-off read 0.353 ns (limit 0.32 ns) on a
      # branch that repair had left to an INVx1. Its setup paths at the functional period are
      # left to shift.
      unset_case_analysis [get_ports scan_en]
      set_false_path -setup -from [get_ports scan_en]
    }
    set_clocks_propagated
  }
  unset ::env(SIGNOFF_MODE)
  if {$several} {
    foreach corner $::corners {
      define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
    }
  }
  set_mode func
}

# Propagate the clocks of the current mode once the tree is built
proc set_clocks_propagated {} {
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Open the database of an earlier stage with its constraints
proc load_stage {name} {
  puts "flow: loading $name"
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  # From the tree on, port budgets count from the registers' mean clock arrival
  if {[regexp {^[4-6]_} $name]} {
    set ::clock_tree_built 1
  }
  read_constraints
  source $::env(PLATFORM_DIR)/setRC.tcl
  # Clock wires are routed on M5, whose resistance is less than half of the platform's clock figure
  set_wire_rc -clock -layer M5
  # The platform gives M8 and M9 no resistance, which stops the grid's analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  run_hook SET_RC_TCL
  run_hook BLOCK_NET_REPAIR_TCL
}

# Route the buses into the blocks at twice the spacing on M4 to M7
# SPACED_BLOCK_PINS names block input pins whose nets, and the buffered nets back to their
# driving register, run long and side by side to several blocks; spacing halves their coupling.
# The long runs are on M4 to M7. Spaced on every layer, the buses overflowed M2 by 9,580 tracks at
# global route, around the slices' pins (runs/grade_1250.rst).
proc space_block_buses {} {
  if {![info exists ::env(SPACED_BLOCK_PINS)] || $::env(SPACED_BLOCK_PINS) eq ""} {
    return
  }
  set block [ord::get_db_block]
  set rule [$block findNonDefaultRule bus_spacing]
  if {$rule eq "NULL"} {
    create_ndr -name bus_spacing -spacing {M4:M7 *2}
    set rule [$block findNonDefaultRule bus_spacing]
  }
  set spaced 0
  set seen [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set wanted 0
      foreach pattern $::env(SPACED_BLOCK_PINS) {
        if {[string match $pattern $pin]} {
          set wanted 1
        }
      }
      set net [$iterm getNet]
      if {!$wanted || $net eq "NULL"} {
        continue
      }
      # Walk back through buffers to the driving register
      while {$net ne "NULL" && ![dict exists $seen [$net getName]]} {
        dict set seen [$net getName] 1
        $net setNonDefaultRule $rule
        incr spaced
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
          break
        }
        set net [[$driver findITerm A] getNet]
      }
    }
  }
  puts "flow: $spaced nets into the blocks at twice the spacing"
}

# Hold repair; a level that names HOLD_DELAY_CELLS lets this repair alone use those delay cells,
# which the list of cells kept out bars everywhere else
proc repair_hold {args} {
  set delay_cells [expr {[info exists ::env(HOLD_DELAY_CELLS)] ? $::env(HOLD_DELAY_CELLS) : ""}]
  if {$delay_cells ne ""} {
    unset_dont_use [get_lib_cells $delay_cells]
  }
  repair_timing -hold {*}$args
  if {$delay_cells ne ""} {
    set_dont_use $::env(DONT_USE_CELLS)
  }
}

# Save the stage as a database and a DEF
proc save_stage {name} {
  puts "flow: saving $name"
  write_db [file join $::env(RESULTS_DIR) $name.odb]
  write_def [file join $::env(RESULTS_DIR) $name.def]
}

# Report timing, area and threshold voltage mix
proc report_stage {name} {
  set file [file join $::env(REPORTS_DIR) $name.rpt]
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  set hold [sta::worst_slack -min]
  set util [expr {100.0 * [rsz::utilization]}]

  # Count cells by threshold voltage, and their share of the rows
  set block [ord::get_db_block]
  set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
      continue
    }
    incr cells
    switch -glob -- [$master getName] {
      *_ASAP7_75t_SL { dict incr counts SLVT }
      *_ASAP7_75t_L { dict incr counts LVT }
      *_ASAP7_75t_R { dict incr counts RVT }
      default { dict incr counts other }
    }
  }

  set row_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
  }
  set row_util [expr {100.0 * $cell_area / max($row_area, 1.0)}]

  set out [open $file w]
  puts $out [format "stage        %s" $name]
  puts $out [format "setup_wns_ps %.1f" $wns]
  puts $out [format "setup_tns_ps %.1f" $tns]
  puts $out [format "hold_wns_ps  %.1f" $hold]
  puts $out [format "utilization  %.1f%% of the core, macros included" $util]
  puts $out [format "row_density  %.1f%% of the rows" $row_util]
  puts $out [format "cells        %d" $cells]
  dict for {kind count} $counts {
    puts $out [format "%-12s %d (%.1f%%)" $kind $count [expr {100.0 * $count / max($cells, 1)}]]
  }
  set hold_corners ""
  if {[info exists ::corners] && [llength $::corners] > 1} {
    foreach scene [concat $::corners [lmap corner $::corners {string cat shift_ $corner}]] {
      set scene_hold [sta::worst_slack -min -scene $scene]
      puts $out [format "hold_wns_%s_ps %.1f" $scene $scene_hold]
      append hold_corners [format ", hold %s %.1f ps" $scene $scene_hold]
    }
  }
  set hold_cells 0
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
      incr hold_cells
    }
  }
  puts $out [format "hold_buffers %d" $hold_cells]
  close $out
  puts "flow: $name wns [format %.1f $wns] ps, tns [format %.1f $tns] ps, hold [format %.1f $hold] ps$hold_corners, utilization [format %.1f $util]% (rows [format %.1f $row_util]%), $cells cells, SLVT [dict get $counts SLVT], $hold_cells hold buffers"

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > [file join $::env(REPORTS_DIR) $name.setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $::env(REPORTS_DIR) $name.hold.rpt]
  if {[info exists ::corners] && [llength $::corners] > 1} {
    report_checks -path_delay min -scenes shift_ff -group_path_count 5 -digits 1 \
      > [file join $::env(REPORTS_DIR) $name.shift_ff.hold.rpt]
  }
}

# Report the buffer tree on scan_en: depth and the largest fanout of its nets
proc report_scan_enable {} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL"} {
    return
  }
  set nets [list [list [$port getNet] 0]]
  set depth 0
  set largest 0
  set sinks 0
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item net level
      set depth [expr {max($depth, $level)}]
      set fanout 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        incr fanout
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|HB)} $master] && [$iterm getMTerm] eq [[$inst getMaster] findMTerm A]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
        } else {
          incr sinks
        }
      }
      set largest [expr {max($largest, $fanout)}]
    }
    set nets $next
  }
  puts "flow: scan_en tree reaches $sinks pins, $depth buffer levels, largest fanout $largest"
}

# Report insertion delay and skew of each clock, over all registers and over those at the ports
proc report_clock_tree {name} {
  set file [open [file join $::env(REPORTS_DIR) $name.clock.rpt] w]
  set port_cells {}
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en scan_mode}} {
      lappend inputs $port
    }
  }
  foreach cell [concat [get_fanout -from $inputs -endpoints_only -only_cells] \
      [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
    dict set port_cells [get_full_name $cell] 1
  }
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    dict for {corner pins} [::clock_arrival::sinks $clock_name] {
      set all {}
      set ports {}
      dict for {pin latency} $pins {
        lappend all $latency
        if {[dict exists $port_cells [get_full_name [get_cells -of_objects $pin]]]} {
          lappend ports $latency
        }
      }
      set line [format "%s %s: %d registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
        $clock_name $corner [llength $all] [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] \
        [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
        [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
      if {[llength $ports]} {
        append line [format "; %d port registers, insertion %.1f ps mean (%.1f to %.1f), skew %.1f ps" \
          [llength $ports] [expr {[tcl::mathop::+ {*}$ports] / [llength $ports]}] \
          [tcl::mathfunc::min {*}$ports] [tcl::mathfunc::max {*}$ports] \
          [expr {[tcl::mathfunc::max {*}$ports] - [tcl::mathfunc::min {*}$ports]}]]
      }
      puts $file $line
      puts "flow: $name clock $line"
    }
  }
  close $file
  report_clock_skew >> [file join $::env(REPORTS_DIR) $name.clock.rpt]
}
