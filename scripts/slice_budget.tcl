# Slice port budgets in the flat session

set started [clock seconds]
set prefix budget
set slice_sdc constraints/slice.sdc
if {[info exists ::env(BUDGET_SLICE_SDC)] && $::env(BUDGET_SLICE_SDC) ne ""} {
  set slice_sdc $::env(BUDGET_SLICE_SDC)
}
set extra_inputs [list $slice_sdc]
source [file join [file dirname [info script]] flat_session.tcl]
set label "budget_${grade}mhz_${mode}_${corner}"
puts "budget: slice budgets from $slice_sdc"

# Read the slice's budgets for this mode
source [file join [file dirname [info script]] slice_budget_reader.tcl]
set period [get_property [get_clocks core_clk] period]
if {abs($period - $sdc_period) > 0.01} {
  fail "core_clk is $period ps at the top and $sdc_period ps in $slice_sdc"
}
puts [format "budget: %s MHz %s, core_clk %.0f ps, slice uncertainty %s" $grade $mode $period $uncertainty]

# Pin times from the reports, as {clock edge} {rise_min rise_max fall_min fall_max}
proc clock_times {command pin} {
  sta::with_output_to_variable text [list $command $pin]
  set times {}
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {![regexp {^\((\S+) ([v^])\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      fail "unparsed line from $command [get_full_name $pin]: $line"
    }
    dict set times [list $clock $edge] [list $rise_min $rise_max $fall_min $fall_max]
  }
  return $times
}

# Extreme of the numeric values, with the edge it belongs to, or empty
proc extreme {function rise fall} {
  set found {}
  foreach edge {rise fall} time [list $rise $fall] {
    if {![string is double -strict $time]} {
      continue
    }
    if {![llength $found] || ($function eq "max" ? $time > [lindex $found 0] : $time < [lindex $found 0])} {
      set found [list $time $edge]
    }
  }
  return $found
}

# Mean clock arrival at each slice's registers, late and early
# The slice's sign-off takes each budget from its reference register's clock as the analysis sees
# it: an input's latest arrival and an output's hold requirement from the late clock, an input's
# earliest arrival and an output's setup requirement from the early one. Each check here takes
# the mean of the same arrival.
set means {late {} early {}}
foreach which {late early} {
  dict for {cell time} [register_arrivals $which] {
    dict update means $which side {
      dict lappend side [owner_of $cell] $time
    }
  }
}

# Measure every slice pin against its budget
# Uncertainty: an input arrival carries none, and the slice takes its own setup and hold
# uncertainty at the registers behind the pin, so inputs count it once, inside the slice. An
# output requirement holds the top's uncertainty at its capturing registers, and the slice's
# sign-off takes its own against the output budget as well, so outputs count it on both sides.
# Times are taken at the leaf pin just inside the slice, mostly its port buffer beside the pin. The
# few microns of wire between count against the top in setup and for it in hold, by well under a
# picosecond.
set checks [expr {$corner eq "ss" ? {setup hold} : {hold}}]
set results {}
set failures {}
foreach slice $slices {
  set instance [get_full_name $slice]
  if {![dict exists $means late $instance] || ![dict exists $means early $instance]} {
    fail "no registers found in $instance"
  }
  foreach which {late early} {
    set times [dict get $means $which $instance]
    set mean_$which [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
  puts [format "budget: %s, mean clock arrival %.1f ps late and %.1f ps early over %d registers" \
    $instance $mean_late $mean_early [llength $times]]

  # Expand the budgets onto this slice's pins, later commands replacing earlier ones
  set budgets {}
  foreach entry $budget_patterns {
    lassign $entry pattern direction side value
    set pins [get_pins -quiet $instance/$pattern]
    if {![llength $pins]} {
      fail "$slice_sdc names $pattern, which $instance does not have"
    }
    foreach pin $pins {
      if {[get_property $pin direction] ne $direction} {
        fail "$slice_sdc gives [get_full_name $pin] an $direction budget"
      }
      dict set budgets [get_full_name $pin] $side $value
    }
  }
  set clock_pins {}
  foreach pattern $clock_patterns {
    lappend clock_pins {*}[lmap pin [get_pins -quiet $instance/$pattern] {get_full_name $pin}]
  }

  set unchecked {}
  foreach pin [get_pins $instance/*] {
    set name [get_full_name $pin]
    set direction [get_property $pin direction]
    if {$name in $clock_pins} {
      dict lappend unchecked clock $name
      continue
    }
    if {![dict exists $budgets $name max] || ![dict exists $budgets $name min]} {
      fail "$name has no $direction budget for max and min in $slice_sdc"
    }

    # Set aside pins with no path to time
    lassign [boundary_leaves $pin] inside outside
    if {![llength $inside]} {
      dict lappend unchecked "unused in the slice" $name
      continue
    }
    if {![llength $outside]} {
      dict lappend unchecked "open at the top" $name
      continue
    }
    if {[lsearch -exact [lmap leaf $inside {sta::pin_sim_logic_value $leaf}] X] < 0} {
      dict lappend unchecked constant $name
      continue
    }
    if {$direction eq "output" && [llength $inside] != 1} {
      fail "$name also has loads inside the slice, so its requirement cannot be taken at the driver"
    }

    # Take the arrival or the requirement of core_clk's rising edge
    set late {}
    set early {}
    foreach leaf $inside {
      set times [clock_times [expr {$direction eq "input" ? "report_arrival" : "report_required"}] $leaf]
      foreach key [dict keys $times] {
        if {$key ne {core_clk ^}} {
          dict lappend unchecked "timed from $key, which the budgets do not cover" $name
        }
      }
      if {![dict exists $times {core_clk ^}]} {
        continue
      }
      lassign [dict get $times {core_clk ^}] rise_min rise_max fall_min fall_max
      if {$direction eq "input"} {
        set worst [extreme max $rise_max $fall_max]
        if {[llength $worst] && (![llength $late] || [lindex $worst 0] > [lindex $late 0])} {
          set late [list {*}$worst $leaf]
        }
        set worst [extreme min $rise_min $fall_min]
        if {[llength $worst] && (![llength $early] || [lindex $worst 0] < [lindex $early 0])} {
          set early [list {*}$worst $leaf]
        }
      } else {
        set late [list {*}[extreme min $rise_max $fall_max] $leaf]
        set early [list {*}[extreme max $rise_min $fall_min] $leaf]
      }
    }

    # Margin of each check, positive where the top keeps within the budget
    set budget_max [dict get $budgets $name max]
    set budget_min [dict get $budgets $name min]
    foreach check $checks {
      set time [expr {$check eq "setup" ? $late : $early}]
      # The functional mode declares the setup paths from scan_in false (make scan-port-proof)
      if {[llength $time] < 3 && $check eq "setup" && $mode eq "func" && $direction eq "input"
          && [string match {scan_in\[*\]} [regsub {^[^/]+/} $name {}]]} {
        dict lappend unchecked "scan inputs, setup false in func" $name
        continue
      }
      if {[llength $time] < 3} {
        dict lappend unchecked "with no $check path at the top" $name
        continue
      }
      lassign $time at edge leaf
      set mean [expr {($direction eq "input") == ($check eq "setup") ? $mean_late : $mean_early}]
      if {$direction eq "input" && $check eq "setup"} {
        set used [expr {$at - $mean}]
        set allowed $budget_max
        set margin [expr {$allowed - $used}]
      } elseif {$direction eq "input"} {
        set used [expr {$at - $mean}]
        set allowed $budget_min
        set margin [expr {$used - $allowed}]
      } elseif {$check eq "setup"} {
        set used [expr {$mean + $period - $at}]
        set allowed $budget_max
        set margin [expr {$allowed - $used}]
      } else {
        set used [expr {$at - $mean}]
        set allowed [expr {-$budget_min}]
        set margin [expr {$allowed - $used}]
      }
      dict lappend results [list $instance $direction $check] [list $margin $name $used $allowed $edge $leaf]
    }
  }

  # List the pins that were not timed, by class
  set count 0
  foreach class [lsort [dict keys $unchecked]] {
    set names [lsort -dictionary -unique [dict get $unchecked $class]]
    incr count [llength $names]
    puts "budget: $instance, $class ([llength $names]): [join [lmap name $names {regsub {^[^/]+/} $name {}}] { }]"
    if {[string match timed* $class] || [string match with* $class]} {
      lappend failures "$instance has pins $class"
    }
  }
  puts "FIGURE ${label}_[regsub {^u_} $instance {}]_unchecked_pins $count"
}

# Report the worst pin of each placement, direction and check
foreach key [lsort [dict keys $results]] {
  lassign $key instance direction check
  set rows [lsort -real -index 0 [dict get $results $key]]
  lassign [lindex $rows 0] margin name used allowed edge leaf
  set over [llength [lsearch -all -inline -regexp $rows {^-}]]
  set what [expr {$direction eq "input" ? "arrives" : "is needed"}]
  puts [format "budget: %s %s %s, worst %s %s at %+.1f ps against %+.1f ps, margin %+.1f ps, %d of %d pins over" \
    $instance $direction $check [regsub {^[^/]+/} $name {}] $what $used $allowed $margin $over [llength $rows]]
  puts [format "FIGURE %s_%s_%s_%s_margin_ps %.1f" $label [regsub {^u_} $instance {}] $direction $check $margin]
  if {$margin < 0} {
    lappend failures [format "%s %s %s %+.1f ps" $instance $direction $check $margin]
  }
}

# Show the worst paths where a placement misses
foreach key [lsort [dict keys $results]] {
  lassign $key instance direction check
  set rows [lsort -real -index 0 [dict get $results $key]]
  if {[lindex $rows 0 0] >= 0} {
    continue
  }
  puts "budget: $instance $direction $check, worst pins:"
  foreach row [lrange $rows 0 4] {
    lassign $row margin name used allowed edge leaf
    puts [format "budget: |   %-22s %+8.1f ps" [regsub {^[^/]+/} $name {}] $margin]
  }
  lassign [lindex $rows 0] margin name used allowed edge leaf
  set side [expr {$check eq "setup" ? "max" : "min"}]
  puts "budget: $instance $direction $check, worst path through $name"
  if {$direction eq "input"} {
    report_path -$side [get_full_name $leaf] $edge -format full_clock_expanded -fields {fanout capacitance slew hierarchical_pins} -digits 1
  } else {
    report_checks -through $name -path_delay $side -format full_clock_expanded \
      -fields {fanout capacitance slew hierarchical_pins} -digits 1
  }
}

puts "budget: done in [expr {[clock seconds] - $started}] s"
if {[llength $failures]} {
  fail "$mode $corner: [join $failures {, }]"
}
puts "budget: PASS, $grade MHz $mode $corner"
