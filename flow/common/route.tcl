# Detailed route stage

set ::corners {ss ff}
source flow/common/setup.tcl
load_stage 5_1_grt
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
run_hook PRE_DETAIL_ROUTE_TCL

# Route again from the global routes of the saved stage
global_route -congestion_report_file [file join $::env(REPORTS_DIR) congestion_route.rpt]
detailed_route \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc [file join $::env(REPORTS_DIR) route_drc.rpt] \
  -droute_end_iter 64 \
  -verbose 1

# Antennas
set antenna_violations [check_antennas -report_file [file join $::env(REPORTS_DIR) antenna.rpt]]
puts "flow: $antenna_violations antenna violations after detailed route"

run_hook POST_DETAIL_ROUTE_TCL
save_stage 5_2_route
