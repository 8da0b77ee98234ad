# Final stage: fill, extraction, reports and the final views

set ::corners {ss ff}
source flow/common/setup.tcl
load_stage 5_2_route
set block [ord::get_db_block]

# Give a functional port its buffer where setup repair took out the repair buffer that served as
# one, and repair slew on the routed wires with the extraction that sign-off reads, where the
# estimates of the earlier stages fell short. Scan ports reach only scan pins and are left out.
# Only the nets whose pins or cells change are routed again.
set net_pins [dict create]
foreach net [$block getNets] {
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
repair_design -slew_margin 0 -cap_margin 0
set port_buffer_skip {scan_in* scan_out*}
source flow/common/port_buffers.tcl
unset port_buffer_skip
detailed_placement
set repaired [dict create]
foreach net [$block getNets] {
  set name [$net getName]
  if {![dict exists $net_pins $name] || [dict get $net_pins $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set repaired $name 1
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set repaired [[$iterm getNet] getName] 1
      }
    }
  }
}
puts "flow: routed repair added [expr {[llength [$block getInsts]] - [dict size $places]}] cells, changed or moved $moved, [dict size $repaired] nets to route again"
if {[dict size $repaired]} {
  global_route -start_incremental
  foreach name [dict keys $repaired] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -droute_end_iter 64 \
    -verbose 1
}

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
