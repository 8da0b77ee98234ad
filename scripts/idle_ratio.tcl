# Standard-cell power of the idle and sustained windows

proc fail {message} {
  puts "idle: FAIL, $message"
  exit 1
}

foreach name {IDLE_TOP_NETLIST IDLE_SLICE_NETLIST IDLE_TT_LIBS IDLE_SDC IDLE_SUSTAINED_VCD IDLE_IDLE_VCD IDLE_LIMIT_PCT
    IDLE_PERIOD_PS CORE_GRADE_MHZ} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set inputs [list $::env(IDLE_TOP_NETLIST) $::env(IDLE_SLICE_NETLIST) $::env(IDLE_SDC) \
  $::env(IDLE_SUSTAINED_VCD) $::env(IDLE_IDLE_VCD) {*}$::env(IDLE_TT_LIBS)]
set top_spef [expr {[info exists ::env(IDLE_TOP_SPEF)] ? $::env(IDLE_TOP_SPEF) : ""}]
set slice_spef [expr {[info exists ::env(IDLE_SLICE_SPEF)] ? $::env(IDLE_SLICE_SPEF) : ""}]
if {$top_spef ne ""} {
  lappend inputs $top_spef
}
if {$slice_spef ne ""} {
  lappend inputs $slice_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Read the typical corner and the netlists of the whole design
foreach lib $::env(IDLE_TT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(IDLE_SLICE_NETLIST)
read_verilog $::env(IDLE_TOP_NETLIST)
if {[catch {link_design streamer} message]} {
  fail "link: $message"
}
set slices [get_cells -quiet -filter "ref_name == slice" *]
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] is not linked to the slice netlist"
  }
}
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances, 4 expected"
}
if {$top_spef ne ""} {
  puts "idle: parasitics $top_spef"
  read_spef $top_spef
}
if {$slice_spef ne ""} {
  puts "idle: parasitics $slice_spef for each slice"
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
}
set ::env(SIGNOFF_MODE) func
sta::redirect_string_begin
set status [catch {read_sdc $::env(IDLE_SDC)} message]
set text [sta::redirect_string_end]
if {$status} {
  puts $text
  fail "$::env(IDLE_SDC): $message"
}
set grade $::env(CORE_GRADE_MHZ)
puts "idle: $::env(IDLE_SDC) read in func mode at $grade MHz, [regexp -all -line {^Warning} $text] warnings"

# Check that the constraints clock the core as the bench did
set period [get_property [get_clocks core_clk] period]
if {abs($period - $::env(IDLE_PERIOD_PS)) > 0.5} {
  fail "core_clk is $period ps in $::env(IDLE_SDC) and $::env(IDLE_PERIOD_PS) ps in the bench"
}

# Power of each window's activity, without macros and pads
proc window_power {name file} {
  puts "idle: $name window, activity $file"
  read_vcd -scope streamer_tb/dut $file
  sta::with_output_to_variable text {report_activity_annotation -report_unannotated}
  if {![regexp -line {^vcd\s+(\d+)} $text -> annotated] || ![regexp -line {^unannotated\s+(\d+)} $text -> unannotated]} {
    puts $text
    fail "no activity annotation report for the $name window"
  }
  puts "idle: $annotated pins annotated, $unannotated not"
  # The dump comes from the same netlist, so every pin must have its activity
  if {$unannotated > 0} {
    set examples [lrange [regexp -all -inline -line {^ \S+$} $text] 0 4]
    fail "$unannotated pins have no activity in $file, for example [string trim [join $examples]]"
  }
  sta::with_output_to_variable text {report_power -digits 6}
  puts $text
  set cells 0.0
  foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $text -> internal switching leakage total]} {
      fail "no $group row in the power report of the $name window"
    }
    set cells [expr {$cells + $total}]
  }
  return [expr {$cells * 1e3}]
}

set sustained [window_power sustained $::env(IDLE_SUSTAINED_VCD)]
set idle [window_power idle $::env(IDLE_IDLE_VCD)]
if {$sustained <= 0} {
  fail "no sustained power"
}
set ratio [expr {100.0 * $idle / $sustained}]
puts [format "FIGURE idle_%smhz_sustained_power_mw %.3f" $grade $sustained]
puts [format "FIGURE idle_%smhz_idle_power_mw %.3f" $grade $idle]
puts [format "FIGURE idle_%smhz_ratio_pct %.2f" $grade $ratio]
if {$ratio > $::env(IDLE_LIMIT_PCT)} {
  fail [format "%s MHz, idle power is %.2f%% of the sustained power, over %s%%" $grade $ratio $::env(IDLE_LIMIT_PCT)]
}
puts [format "idle: pass, %s MHz, %.2f%% within %s%%" $grade $ratio $::env(IDLE_LIMIT_PCT)]
