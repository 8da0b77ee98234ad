# Final stage: fill, extraction, reports and the final views

set ::corners {ss ff}
source flow/common/setup.tcl
load_stage 5_2_route
set block [ord::get_db_block]

# Fill the rows
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Router checks on the final database
set drc_file [file join $::env(REPORTS_DIR) final_drc.rpt]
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
puts "flow: $drc_count router DRC violations on the final database"
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) final_antenna.rpt]]
puts "flow: $antenna_violations antenna violations on the final database"

# Trace the scan chains as routed
if {[info exists ::env(SCAN_CHAINS)]} {
  source flow/common/scan_trace.tcl
}

# Save the database and DEF first, extraction drops the router's patches
save_stage 6_final
write_verilog [file join $::env(RESULTS_DIR) 6_final.v]
write_verilog -include_pwr_gnd [file join $::env(RESULTS_DIR) 6_final_pg.v]

# Extract and time the routed design at each corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $::env(RESULTS_DIR) 6_final_router.spef]
read_spef [file join $::env(RESULTS_DIR) 6_final_router.spef]
report_clock_tree 6_final
report_stage 6_final
write_sdc [file join $::env(RESULTS_DIR) 6_final.sdc]
