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
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}

# Run a hook of the flow's variables, if one is set
proc run_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    puts "flow: hook $name ($::env($name))"
    source $::env($name)
  }
}

# Open the database of an earlier stage with its constraints
proc load_stage {name} {
  puts "flow: loading $name"
  read_db [file join $::env(RESULTS_DIR) $name.odb]
  read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops the grid's analysis (PSM-0021)
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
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
  close $out
  puts "flow: $name wns [format %.1f $wns] ps, tns [format %.1f $tns] ps, hold [format %.1f $hold] ps, utilization [format %.1f $util]% (rows [format %.1f $row_util]%), $cells cells, SLVT [dict get $counts SLVT]"

  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 > [file join $::env(REPORTS_DIR) $name.setup.rpt]
  report_checks -path_delay min -group_path_count 5 -digits 1 > [file join $::env(REPORTS_DIR) $name.hold.rpt]
}
