# Flat timing across both levels

set prefix flat
source [file join [file dirname [info script]] flat_session.tcl]
set label "flat_${grade}mhz_${mode}_${corner}"
puts "FIGURE ${label}_sdc_warnings $sdc_warnings"

# Clock insertion at the registers of each level, in func only
# Each register counts with its arrival midway between early and late, for the mean and the range.
if {$mode eq "func"} {
  set arrivals [register_arrivals]
  set levels {}
  dict for {cell time} $arrivals {
    dict lappend levels [owner_of $cell] $time
  }
  foreach owner [lsort [dict keys $levels]] {
    set times [dict get $levels $owner]
    set name [regsub {^u_} $owner {}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "flat: insertion at %s, mean %.1f ps, %.1f to %.1f ps over %d registers" \
      $owner $mean $earliest $latest [llength $times]]
    puts [format "FIGURE %s_insertion_%s_mean_ps %.1f" $label $name $mean]
    puts [format "FIGURE %s_insertion_%s_min_ps %.1f" $label $name $earliest]
    puts [format "FIGURE %s_insertion_%s_max_ps %.1f" $label $name $latest]
  }

  # Compare the top's registers at each slice boundary with the slice's port registers
  foreach slice $slices {
    set instance [get_full_name $slice]
    set name [regsub {^u_} $instance {}]

    # Collect the leaf pins just inside the slice's data pins
    set loads {}
    set drivers {}
    foreach pin [get_pins $instance/*] {
      lassign [boundary_leaves $pin] inside outside
      if {![llength $inside] || [llength [get_property [lindex $inside 0] clocks]]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend loads {*}$inside
      } else {
        lappend drivers {*}$inside
      }
    }

    # Sort the registers that launch into or capture from these pins by level
    set sides {top {} port {}}
    set reached [concat \
      [get_fanin -to $loads -startpoints_only -flat] [get_fanout -from $loads -endpoints_only -flat] \
      [get_fanin -to $drivers -startpoints_only -flat] [get_fanout -from $drivers -endpoints_only -flat]]
    foreach pin $reached {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_full_name [get_cells -of_objects $pin]]
      if {![dict exists $arrivals $cell]} {
        continue
      }
      set owner [owner_of $cell]
      if {$owner eq "top"} {
        dict set sides top $cell [dict get $arrivals $cell]
      } elseif {$owner eq $instance} {
        dict set sides port $cell [dict get $arrivals $cell]
      }
    }
    set top_times [dict values [dict get $sides top]]
    set port_times [dict values [dict get $sides port]]
    if {![llength $top_times] || ![llength $port_times]} {
      fail "no registers found at the boundary of $instance"
    }
    set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
    set port_mean [expr {[tcl::mathop::+ {*}$port_times] / [llength $port_times]}]
    set skew_min [expr {[tcl::mathfunc::min {*}$port_times] - [tcl::mathfunc::max {*}$top_times]}]
    set skew_max [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$top_times]}]
    puts [format "flat: %s boundary, %d top registers at %.1f ps, %d port registers at %.1f ps, skew %+.1f ps (%+.1f to %+.1f)" \
      $instance [llength $top_times] $top_mean [llength $port_times] $port_mean \
      [expr {$port_mean - $top_mean}] $skew_min $skew_max]
    puts [format "FIGURE %s_boundary_%s_top_mean_ps %.1f" $label $name $top_mean]
    puts [format "FIGURE %s_boundary_%s_port_mean_ps %.1f" $label $name $port_mean]
    puts [format "FIGURE %s_boundary_%s_skew_ps %.1f" $label $name [expr {$port_mean - $top_mean}]]
    puts [format "FIGURE %s_boundary_%s_skew_min_ps %.1f" $label $name $skew_min]
    puts [format "FIGURE %s_boundary_%s_skew_max_ps %.1f" $label $name $skew_max]
  }
}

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
puts "flat: pass, $grade MHz $mode $corner"
