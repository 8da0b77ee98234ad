# Flat timing across both levels

proc fail {message} {
  puts "flat: FAIL, $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "$name is not set"
  }
  return $default
}

set mode [setting SIGNOFF_MODE]
set corner [setting FLAT_CORNER]
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}
if {$corner ni {ss ff}} {
  fail "unknown corner $corner"
}
set top_netlist [setting FLAT_TOP_NETLIST build/flow/streamer/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/flow/streamer/6_final.spef]
set block_netlist [setting FLAT_BLOCK_NETLIST build/flow/slice/6_final.v]
set block_spef [setting FLAT_BLOCK_SPEF build/flow/slice/6_final.spef]
set sdc [setting FLAT_SDC constraints/streamer.sdc]
set libs [setting FLAT_[string toupper $corner]_LIBS]
set label "flat_${mode}_${corner}"

# Check every input before the long steps. A SPEF variable set to none times without parasitics.
set parasitics [expr {$top_spef ne "none" && $block_spef ne "none"}]
set inputs [list $top_netlist $block_netlist $sdc {*}$libs]
if {$parasitics} {
  lappend inputs $top_spef $block_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
puts "flat: $mode mode, $corner corner"
puts "flat: top $top_netlist, slice $block_netlist"

# Read the corner's cells and macros, then both netlists
foreach lib $libs {
  read_liberty $lib
}
read_verilog $block_netlist
read_verilog $top_netlist
if {[catch {link_design streamer} message]} {
  fail "link: $message"
}
set slices [get_cells -quiet -filter "ref_name == slice" *]
if {[llength $slices] != 4} {
  fail "[llength $slices] slice instances in the top, 4 expected"
}
foreach slice $slices {
  if {![get_property $slice is_hierarchical]} {
    fail "[get_full_name $slice] is not linked to the slice netlist"
  }
}

# Read parasitics, the slice's once for each placement
if {$parasitics} {
  puts "flat: parasitics $top_spef, and $block_spef for each slice"
  read_spef $top_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $block_spef
  }

  # Drivers without parasitics count only where their net has a load
  sta::with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set missing 0
  set examples {}
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
      incr missing
      if {[llength $examples] < 5} {
        lappend examples $pin_name
      }
    }
  }
  if {![regexp {Found (\d+) unannotated drivers} $text -> drivers]} {
    fail "no parasitic annotation report"
  }
  puts "flat: $drivers drivers without parasitics, $missing of them with loads"
  if {$missing} {
    fail "$missing loaded nets have no parasitics, for example $examples"
  }
} else {
  puts "flat: no parasitics, so these figures are not sign-off figures"
}

# Read the top's constraints for the mode, with the clocks propagated as after the tree
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$status} {
  puts $text
  fail "$sdc: $message"
}
set_propagated_clock [all_clocks]
set sdc_warnings [regexp -all -line {^Warning} $text]
if {$sdc_warnings} {
  puts "flat: $sdc_warnings warnings while reading $sdc, first ones:"
  foreach line [lrange [lsearch -all -inline [split $text \n] Warning*] 0 4] {
    puts "flat: | $line"
  }
}
puts "FIGURE ${label}_sdc_warnings $sdc_warnings"

# A tighter core period, for trials
if {[info exists ::env(FLAT_CORE_PERIOD_PS)] && $::env(FLAT_CORE_PERIOD_PS) ne ""} {
  set period $::env(FLAT_CORE_PERIOD_PS)
  puts "flat: core_clk period set to $period ps"
  create_clock -name core_clk -period $period [get_ports core_clk]
  set_propagated_clock [get_clocks core_clk]
}

# Report slack, with setup judged at SS and hold at both corners
set failures {}
set checks [expr {$corner eq "ss" ? {setup hold} : {hold}}]
foreach check $checks {
  set side [expr {$check eq "setup" ? "max" : "min"}]
  set wns [expr {[sta::worst_slack_cmd $side] * 1e12}]
  set tns [expr {[sta::total_negative_slack_cmd $side] * 1e12}]
  if {abs($wns) > 1e15} {
    fail "no constrained $check path"
  }
  puts [format "FIGURE %s_%s_wns_ps %.1f" $label $check $wns]
  puts [format "FIGURE %s_%s_tns_ps %.1f" $label $check $tns]
  report_checks -path_delay $side -group_path_count 3 -format end
  if {$wns < 0} {
    report_checks -path_delay $side -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
    lappend failures [format "%s WNS %.1f ps, TNS %.1f ps" $check $wns $tns]
  }
}
if {[llength $failures]} {
  fail "$mode $corner: [join $failures {, }]"
}
puts "flat: pass, $mode $corner"
