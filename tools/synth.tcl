# Synthesis script

set top $::env(DESIGN_NAME)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(NUM_CORES)

# Read the slow corner, SLVT and the SRAMs last
foreach lib $::env(SYNTH_LIB_FILES) {
  read_liberty $lib
}
set dont_use $::env(DONT_USE_CELLS)
if {[info exists ::env(SYNTH_DONT_USE)]} {
  lappend dont_use {*}$::env(SYNTH_DONT_USE)
}
set_dont_use $dont_use

# Keep registers as written, for the RTL and equivalence checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the sources
set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(VERILOG_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Keep the clock gates that the RTL instantiates, also those held open
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synth: [llength $gates] clock gates instantiated"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Keep the library cells that the RTL instantiates outside clock gating
set kept_cells [get_cells -hierarchical *bypass_gate]
puts "synth: [llength $kept_cells] instantiated cells kept"
if {[llength $kept_cells]} {
  set_dont_touch $kept_cells
}

# Build
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $::env(SYNTH_NETLIST)

# Report
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_count 20 > $out_dir/checks.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt

# Count cells by threshold voltage
set counts [dict create LVT 0 RVT 0 SLVT 0 other 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    *_ASAP7_75t_SL { dict incr counts SLVT }
    *_ASAP7_75t_L { dict incr counts LVT }
    *_ASAP7_75t_R { dict incr counts RVT }
    default { dict incr counts other }
  }
}
set total 0
foreach count [dict values $counts] {
  incr total $count
}
set report [open $out_dir/vt_mix.rpt w]
puts $report "cells $total"
dict for {kind count} $counts {
  set line [format "%-6s %7d %6.2f%%" $kind $count [expr {100.0 * $count / max($total, 1)}]]
  puts $report $line
  puts "synth: $line"
}
close $report
