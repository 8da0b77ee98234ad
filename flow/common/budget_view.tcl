# Budget view of a block

# The top's layout flow times each slice through this copy of the slice's timing view, in which
# every port takes exactly its budget from the slice's constraints, so that the top's repair keeps
# its side of each port path within the budget in all four placements. Sign-off and the hand-off
# read the real views. An input's setup and hold and an output's delay are set against the
# slice's mean register latency at the corner: the slow view carries the latest output, for
# setup, and the fast view the earliest, for hold.
#
# tclsh budget_view.tcl VIEW LATENCY SLICE_SDC CORNER MARGIN_PS TOP_SDC OUTPUT

proc fail {message} {
  puts "budget view: FAIL, $message"
  exit 1
}

lassign $argv view latency_file slice_sdc corner margin top_sdc output
if {$output eq ""} {
  fail "usage: budget_view.tcl VIEW LATENCY SLICE_SDC CORNER MARGIN_PS TOP_SDC OUTPUT"
}
if {$corner ni {ss ff}} {
  fail "no budget view for corner $corner"
}
foreach file [list $view $latency_file $slice_sdc $top_sdc] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Read the top's cell derate for the view's side
# The top's timer derates the view's output arcs as cell delays, late for setup at SS and early
# for hold at FF, so each arc is written divided by that derate to reach the pin at its budget.
set channel [open $top_sdc]
set top_text [read $channel]
close $channel
set derate_side [expr {$corner eq "ss" ? "late" : "early"}]
if {![regexp -line "^set_timing_derate -$derate_side (\\S+) -cell_delay\$" $top_text -> derate]
    || ![string is double -strict $derate] || $derate <= 0} {
  fail "no $derate_side cell derate for the whole design in $top_sdc"
}

# Read the budgets of the functional mode
# Every pin takes its func budget, the scan pins too: the scan flops time their scan input with
# scan_en at 0 as well, and the scan inputs' budgets allow for the top's port and route. The
# shift budgets are far looser, at a period eleven times longer.
set ::env(SIGNOFF_MODE) func
set mode func
source [file join [file dirname [info script]] .. .. scripts slice_budget_reader.tcl]
set test_pins {}
foreach side {setup hold} {
  if {![dict exists $uncertainty $side]} {
    fail "$slice_sdc gives no $side uncertainty"
  }
}

# Read the mean register latency behind the clock pin
set channel [open $latency_file]
set latency ""
foreach line [split [read $channel] \n] {
  if {[lindex $line 0] eq "core_clk"} {
    set latency [lindex $line 1]
  }
}
close $channel
if {![string is double -strict $latency]} {
  fail "no core_clk latency in $latency_file"
}

# Budget of each pin, later commands replacing earlier ones
proc pin_budget {pin direction side} {
  set found ""
  foreach entry $::budget_patterns {
    lassign $entry pattern entry_direction entry_side value
    set glob [string map {[ \\[ ] \\]} $pattern]
    if {$entry_direction eq $direction && $entry_side eq $side && [string match $glob $pin]} {
      set found $value
    }
  }
  if {$found eq ""} {
    fail "$pin has no $direction $side budget in $slice_sdc"
  }
  return $found
}

# Value of each kind of arc for a pin
# Input: the setup time makes the latest arrival latency + budget, the hold time makes the
# earliest latency + budget. Output: the delay is the latest the slice may drive (latency + period
# - budget) in the slow view, and the earliest (latency - hold budget) in the fast view. The margin
# tightens each by the same amount.
proc arc_value {pin kind} {
  global sdc_period uncertainty latency corner margin test_pins
  foreach pattern $test_pins {
    if {[string match [string map {[ \\[ ] \\]} $pattern] $pin]} {
      return ""
    }
  }
  switch $kind {
    setup_rising {
      return [expr {$sdc_period - [dict get $uncertainty setup] - [pin_budget $pin input max] - $latency + $margin}]
    }
    hold_rising {
      set hold_margin [expr {$corner eq "ff" ? $margin : 0}]
      return [expr {$latency + [pin_budget $pin input min] - [dict get $uncertainty hold] + $hold_margin}]
    }
    rising_edge {
      if {$corner eq "ss"} {
        return [expr {($latency + $sdc_period - [pin_budget $pin output max] + $margin) / $::derate}]
      }
      return [expr {($latency - [pin_budget $pin output min] - $margin) / $::derate}]
    }
  }
  return ""
}

# Copy the view, with the constraint and delay tables of every port arc set to its value
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set pin ""
set kind ""
set table ""
set value ""
set changed {}
set out {}
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set kind ""
  }
  if {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set kind $type
    set value [arc_value $pin $kind]
    if {$value ne ""} {
      dict incr changed $kind
    }
  }
  if {[regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  }
  if {$value ne "" && $table in {rise_constraint fall_constraint cell_rise cell_fall}
      && [regexp {^\s*(values\()?"[-0-9.e,]+"} $line]} {
    set line [regsub -all {\-?[0-9][0-9.e+-]*} $line [format %.2f $value]]
  }
  if {[regexp {^\s*timing\(\)} $line]} {
    set value ""
    set table ""
  }
  lappend out $line
}
foreach kind {setup_rising hold_rising rising_edge} {
  if {![dict exists $changed $kind]} {
    fail "no $kind arc found in $view"
  }
}
set channel [open $output w]
puts -nonewline $channel [join $out \n]
close $channel
puts [format "budget view: %s, latency %.1f ps, margin %s ps, %s derate %s, %s" $output $latency $margin \
  $derate_side $derate \
  [join [lmap {kind count} $changed {format "%d %s arcs" $count $kind}] {, }]]
