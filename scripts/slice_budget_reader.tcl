# Slice port budgets from the slice's constraints

# Sets sdc_period, clock_patterns, uncertainty and budget_patterns from $slice_sdc in $mode, and
# calls fail on anything it cannot read.

# Run the slice's constraints for this mode in an interpreter of their own
# Every constraint command there only records its words, so the budgets come from the file as
# written. A command with no stub stops the check, because it could change a budget unseen.
set reader [interp create]
$reader eval {
  proc unknown {command args} {
    error "no stub for $command"
  }
  proc source {file} {
    if {$file ne "/opt/signoff/sdc.tcl"} {
      error "sources $file"
    }
  }
  proc at_mean_arrival {clock} {
    list -clock $clock -reference_pin mean_arrival
  }
  proc get_ports {patterns} {
    list ports $patterns
  }
  proc get_lib_cells {patterns} {
    list lib_cells $patterns
  }
  proc all_inputs {} {
    list ports *
  }
  proc all_outputs {} {
    list ports *
  }
  proc all_clocks {} {
    list clocks *
  }
  foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
    proc $command {args} "lappend ::recorded \[linsert \$args 0 $command\]"
  }
  foreach command {set_timing_derate set_case_analysis set_driving_cell set_load} {
    proc $command {args} {}
  }
  # Take only the functional mode's false setup paths from the scan inputs, which leave every
  # budget as written; the check then holds the scan inputs to their setup budget all the same
  proc set_false_path {args} {
    if {[llength $args] != 3 || [lindex $args 0] ne "-setup" || [lindex $args 1] ne "-from"
        || [lindex $args 2] ne [list ports {scan_in[*]}]} {
      error "set_false_path $args, which this check does not read"
    }
  }
  set recorded {}
}
set channel [open $slice_sdc]
set text [read $channel]
close $channel
if {[catch {$reader eval $text} message]} {
  fail "$slice_sdc in $mode: $message"
}
set recorded [$reader eval {set recorded}]
interp delete $reader

# Sort the recorded commands into the clock and the budgets of each port pattern
set sdc_period ""
set clock_patterns {}
set uncertainty {}
set budget_patterns {}
foreach command $recorded {
  set words [lassign $command name]
  set options {}
  set values {}
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word in {-name -period -clock -reference_pin}} {
      dict set options $word [lindex $words [incr i]]
    } elseif {$word in {-max -min -setup -hold}} {
      dict set options side [string range $word 1 end]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      fail "$slice_sdc: $name with $word, which this check does not read"
    } else {
      lappend values $word
    }
  }
  switch -- $name {
    create_clock {
      if {[dict get $options -name] eq "core_clk"} {
        set sdc_period [dict get $options -period]
        lappend clock_patterns {*}[lindex $values end 1]
      }
    }
    set_clock_uncertainty {
      dict set uncertainty [dict get $options side] [lindex $values 0]
    }
    set_input_delay - set_output_delay {
      lassign $values value ports
      if {[llength $values] != 2 || ![string is double -strict $value] || [lindex $ports 0] ne "ports"} {
        fail "$slice_sdc: unparsed $command"
      }
      if {![dict exists $options -clock] || [dict get $options -clock] ne "core_clk"
          || ![dict exists $options -reference_pin] || [dict get $options -reference_pin] ne "mean_arrival"} {
        fail "$slice_sdc: a budget of [lindex $ports 1] is not taken against the mean arrival of core_clk"
      }
      set direction [expr {$name eq "set_input_delay" ? "input" : "output"}]
      set sides [expr {[dict exists $options side] ? [dict get $options side] : {max min}}]
      foreach side $sides {
        foreach pattern [lindex $ports 1] {
          lappend budget_patterns [list $pattern $direction $side $value]
        }
      }
    }
  }
}
if {![string is double -strict $sdc_period] || ![llength $budget_patterns]} {
  fail "$slice_sdc: no core_clk or no port budgets in $mode"
}
