# Streamer constraints

# Mode
# SIGNOFF_MODE (func or shift) is set by sign-off and by the layout stages, which time both
# modes. Synthesis and a partition's timing views leave it unset and get the functional clock
# with scan_en free, so that a view keeps the scan arcs.
set mode func
set signoff_mode [info exists ::env(SIGNOFF_MODE)]
if {$signoff_mode} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "streamer.sdc: unknown mode $mode"
}

# Speed grade
# CORE_GRADE_MHZ selects the core clock's grade, 1250 or 1125 MHz. Both grades time the same
# layout, which is built for the 1250 MHz grade.
if {![info exists ::env(CORE_GRADE_MHZ)]} {
  error "streamer.sdc: CORE_GRADE_MHZ is not set"
}
set grade_periods {1250 800 1125 889}
if {![dict exists $grade_periods $::env(CORE_GRADE_MHZ)]} {
  error "streamer.sdc: no core period for the grade $::env(CORE_GRADE_MHZ) MHz"
}
set core_grade_period [dict get $grade_periods $::env(CORE_GRADE_MHZ)]

# Clocks
if {$mode eq "shift"} {
  set core_period 10000
  set fabric_period 10000
} else {
  set core_period $core_grade_period
  set fabric_period 2000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The pointer SRAM has one typical view, used at every corner, so it is derated 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Test mode
if {!$signoff_mode} {
  # Synthesis and views: scan_mode is static in every mode and only selects the reset
  # synchroniser's bypass, so it is held at 0 to keep port-to-port paths that exist in no mode
  # out of synthesis.
  set_case_analysis 0 [get_ports scan_mode]
  # Synthesis and views: scan_en changes only while the chains shift at the shift clock, so its setup
  # paths at the functional period are left to sign-off's shift mode. Hold stays timed.
  set_false_path -setup -from [get_ports scan_en]
}
if {$signoff_mode && $mode eq "func"} {
  # Functional mode: clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: the reset synchroniser is in use.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$signoff_mode && $mode eq "shift"} {
  # Shift mode: clock gates are held open while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: the reset synchroniser is bypassed.
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drive and load
# Timing views of a hardened block are written without the driving cell (SDC_NO_DRIVING_CELL=1),
# because the view would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set fabric [at_mean_arrival fabric_clk]
if {$mode eq "shift"} {
  set flip_budget 3000
  set field_budget 3000
  set load_budget 3000
  set ahb_budget 3000
  set other_budget 3000
} else {
  set flip_budget 310
  set field_budget 310
  set load_budget 445
  set ahb_budget 800
  set other_budget 310
}

# Flip request
set flip_inputs [get_ports {flip_valid flip_index[*] flip_dir}]
set_input_delay {*}$core -max $flip_budget $flip_inputs
set_input_delay {*}$core -min 0 $flip_inputs
set_output_delay {*}$core -max $flip_budget [get_ports flip_ready]
set_output_delay {*}$core -min 0 [get_ports flip_ready]

# Field stream
set field_outputs [get_ports {field_valid field_tag[*] field_data[*]}]
set_output_delay {*}$core -max $field_budget $field_outputs
set_output_delay {*}$core -min 0 $field_outputs

# Load stream
set load_inputs [get_ports {load_tvalid load_tdata[*] load_tlast}]
set_input_delay {*}$core -max $load_budget $load_inputs
set_input_delay {*}$core -min 0 $load_inputs
set_output_delay {*}$core -max $load_budget [get_ports load_tready]
set_output_delay {*}$core -min 0 [get_ports load_tready]

# AHB-Lite
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fabric -max $ahb_budget $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max $ahb_budget $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Fabric reset
set_input_delay {*}$fabric -max $other_budget [get_ports fabric_rst_n]
set_input_delay {*}$fabric -min 0 [get_ports fabric_rst_n]

# Scan ports
# Bits 26:0 are core_clk chains (six for each slice, three of the top), bit 27 is the fabric_clk chain.
set core_scan_in {}
set core_scan_out {}
for {set bit 0} {$bit < 27} {incr bit} {
  lappend core_scan_in "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs [get_ports [concat scan_en scan_mode $core_scan_in]]
set_input_delay {*}$core -max $other_budget $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set_input_delay {*}$fabric -max $other_budget [get_ports {scan_in[27]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[27]}]
set_output_delay {*}$core -max $other_budget [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_output_delay {*}$fabric -max $other_budget [get_ports {scan_out[27]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[27]}]

# Scan inputs in functional mode
if {$signoff_mode && $mode eq "func"} {
  # Functional mode: scan_en is held at 0, so every scan flop takes its D input and no scan_in
  # bit is captured. Each bit reaches only scan inputs of scan flops whose scan enables come
  # from scan_en alone (scripts/scan_port_proof.tcl proves it on both levels), so its setup
  # paths are false. Hold stays timed, and shift mode times both at the shift clock.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}

# Core reset
if {$mode eq "func"} {
  # core_rst_n is asynchronous to both clocks and enters only through the reset synchronisers,
  # so it has no input delay and its route is bounded by one core period.
  set_max_delay $core_grade_period -ignore_clock_latency -from [get_ports core_rst_n]
  # core_rst_n: asynchronous input, so it has no hold relation to either clock.
  set_false_path -hold -from [get_ports core_rst_n]
} else {
  # In shift mode core_rst_n passes the scan bypass and is timed as a test input.
  set_input_delay {*}$core -max $other_budget [get_ports core_rst_n]
  set_input_delay {*}$core -min 0 [get_ports core_rst_n]

  # Find the first stages of the two synchronisers of core_rst_n; flat names escape their
  # brackets differently from tool to tool, so a pattern takes either form
  set first_stage_pattern {^(u_core_reset_sync\.stages\\?\[0\\?\]|u_bridge\.u_core_reset_sync\.first_stage)}
  set first_stages {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D"
        && [regexp $first_stage_pattern [get_full_name [get_cells -of_objects $pin]]]} {
      lappend first_stages $pin
    }
  }
  if {[llength $first_stages] != 2} {
    error "streamer.sdc: expected the first stages of the two synchronisers of core_rst_n, found [llength $first_stages]"
  }
  # The first stages sample core_rst_n asynchronously in every mode, so they have no hold
  # relation to it; in shift mode the reset reaches the core through the bypass, which keeps
  # its hold check.
  set_false_path -hold -from [get_ports core_rst_n] -to $first_stages
}

# Clock domain crossings
# core_clk and fabric_clk are asynchronous. Every crossing ends in a two-flop synchroniser or a
# four-phase handshake whose data is stable while its request is synchronised, so each direction
# keeps a bound of one core period on its route.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric_clk to core_clk: asynchronous crossing, bounded as above.
set_max_delay $core_grade_period -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk]
# core_clk to fabric_clk: asynchronous crossing, so there is no hold relation between the edges.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
# fabric_clk to core_clk: asynchronous crossing, so there is no hold relation between the edges.
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]
