# Slice constraints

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
  error "slice.sdc: unknown mode $mode"
}

# Speed grade
# CORE_GRADE_MHZ selects the core clock's grade, 1250 or 1125 MHz. Both grades time the same
# layout, which is built for the 1250 MHz grade.
if {![info exists ::env(CORE_GRADE_MHZ)]} {
  error "slice.sdc: CORE_GRADE_MHZ is not set"
}
set grade_periods {1250 800 1125 889}
if {![dict exists $grade_periods $::env(CORE_GRADE_MHZ)]} {
  error "slice.sdc: no core period for the grade $::env(CORE_GRADE_MHZ) MHz"
}
set core_grade_period [dict get $grade_periods $::env(CORE_GRADE_MHZ)]

# Clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period $core_grade_period
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The bank SRAM has one typical view, used at every corner, so it is derated 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Test mode
if {!$signoff_mode} {
  # Synthesis and views: scan_mode is static in every mode, so it is held at 0 to keep paths
  # that exist in no mode out of the view. scan_en stays free, so that the view keeps the scan
  # arcs.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$signoff_mode && $mode eq "func"} {
  # Functional mode: clock gates follow their enables.
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: scan bypasses are off.
  set_case_analysis 0 [get_ports scan_mode]
}
if {$signoff_mode && $mode eq "shift"} {
  # Shift mode: clock gates are held open while the chains shift.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: scan bypasses are on.
  set_case_analysis 1 [get_ports scan_mode]
}

# Port drive and load
# Timing views are written without the driving cell (SDC_NO_DRIVING_CELL=1), because the view
# would count it into every arc.
if {![info exists ::env(SDC_NO_DRIVING_CELL)] || !$::env(SDC_NO_DRIVING_CELL)} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Port budgets, against the mean clock arrival at the registers
# One set holds in all four placements, and the top's layout and the slice budget check hold the
# top to the same figures. The derivation of each is in the integration notes, section Port
# budgets.
# Register to register: inputs are launched by top registers in the centre column and the south
# strip, up to about 300 um of route away from slice 0 and 3: clock to output at SS about 60 ps,
# about 230 ps of buffered route and 30 ps of skew between the levels give 320 ps, kept as 400 ps
# (50% of the 800 ps period, 45% of 889 ps). The nearest launch (slices 1 and 2 beside the centre
# column) is taken as 20 ps after the edge. Outputs go to the top's registers in the north strip
# right above the out_* pins, and busy and format_error to the centre column, so they get the
# same 400 ps. The slice must hold its outputs for 35 ps after the edge, its earliest clock to
# output at FF less the hold uncertainty and a layout allowance.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
if {$mode eq "shift"} {
  set input_budget 3000
  set output_budget 3000
} else {
  set input_budget 400
  set output_budget 400
}
set input_earliest 20
set output_hold 35

# Layout stages: the stage's hold repair margin (hold_repair_margin) is kept off the output ports,
# because their hold budget is already the interface's figure, taken from the slice's measured
# clock to output at FF, and the slice's sign-off checks it with no margin.
if {[info exists ::hold_repair_margin]} {
  set output_hold [expr {$output_hold - $::hold_repair_margin}]
}

# Clock gate enable: out_valid is captured by the enable of the top's root datapath clock gate,
# whose clock leads the top's registers by about 250 ps. The top's side is that lead, the route
# from the farthest slice to the gate at the south edge (about 130 ps), the gate's enable setup
# (about 20 ps) and 30 ps of skew between the levels: about 430 ps, kept as 600 ps. out_valid
# leaves the slice from a register, about 185 ps after the mean arrival at SS.
if {$mode eq "shift"} {
  set enable_budget 3000
} else {
  set enable_budget 600
}

# Feed-throughs to and from the top's ports: scan_in and scan_out in every mode, and core_rst_n
# in shift, pass straight between a slice pin and a top port, with no top register between.
# Their budget is the top port's own budget (310 ps in func, 3.0 ns in shift) plus the top's
# route between the pins with its port and hold buffers: 190 ps in func against the 154 ps
# measured, and 1.0 ns in shift against the 455 ps measured. The scan flops time their scan input
# with scan_en at 0 too, so the func budget is judged as well.
if {$mode eq "shift"} {
  set feedthrough_budget 4000
} else {
  set feedthrough_budget 500
}

# Command and write inputs
set data_inputs [get_ports {cmd_valid cmd_start[*] cmd_dir cmd_init cmd_clear wr_valid wr_addr[*] wr_data[*]}]
set_input_delay {*}$core -max $input_budget $data_inputs
set_input_delay {*}$core -min $input_earliest $data_inputs

# Core reset: from the top's reset synchroniser in func, and from the top's port through its scan
# bypass in shift
if {$mode eq "shift"} {
  set_input_delay {*}$core -max $feedthrough_budget [get_ports core_rst_n]
} else {
  set_input_delay {*}$core -max $input_budget [get_ports core_rst_n]
}
set_input_delay {*}$core -min $input_earliest [get_ports core_rst_n]

# Field outputs and status
set data_outputs [get_ports {out_tag[*] out_data[*] busy format_error}]
set_output_delay {*}$core -max $output_budget $data_outputs
set_output_delay {*}$core -min -$output_hold $data_outputs
set_output_delay {*}$core -max $enable_budget [get_ports out_valid]
set_output_delay {*}$core -min -$output_hold [get_ports out_valid]

# Scan ports
set test_inputs [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max $input_budget $test_inputs
set_input_delay {*}$core -min $input_earliest $test_inputs
set_input_delay {*}$core -max $feedthrough_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min $input_earliest [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $feedthrough_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min -$output_hold [get_ports {scan_out[*]}]

# Scan inputs in functional mode
if {$signoff_mode && $mode eq "func"} {
  # Functional mode: scan_en is held at 0, so every scan flop takes its D input and no scan_in
  # bit is captured. Each bit reaches only scan inputs of scan flops whose scan enables come
  # from scan_en alone (scripts/scan_port_proof.tcl proves it on both levels), so its setup
  # paths are false. Hold stays timed, and shift mode times both at the shift clock.
  set_false_path -setup -from [get_ports {scan_in[*]}]
}
