# Read-back of a hand-off SDC

proc fail {message} {
  puts "handoff: FAIL, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set design [setting READBACK_DESIGN]
set grade [setting READBACK_GRADE]
set mode [setting READBACK_MODE]
set corner [setting READBACK_CORNER]
set sdc [setting READBACK_SDC]
set netlist [setting READBACK_NETLIST]
set spef [setting READBACK_SPEF]
set libs [setting READBACK_LIBS]
set result [setting READBACK_RESULT]
set label "$design $grade MHz $mode [string toupper $corner]"

# Check every input before the long steps
foreach file [list $sdc $netlist $spef {*}$libs] {
  if {![file readable $file]} {
    fail "$label: missing input $file"
  }
}
puts "handoff: $label, $sdc on $netlist and $spef"

source [file join [file dirname [info script]] liberty_gates.tcl]

# Read the corner's cells, macros and block views, then the netlist
# The kit's clock gates make their clock arc conditional on an open gate, and OpenSTA then passes
# no edge through a gate whose test enable is held at 1, which leaves every register behind it
# untimed in shift. Sign-off reads the cells without that condition, and so does this session.
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $result.[file tail $lib]
    set removed [copy_without_gate_condition $lib $copy]
    if {!$removed} {
      fail "$label: no clock gate arc with an open-gate condition in $lib"
    }
    puts "handoff: [file tail $lib], $removed clock gate arcs read without their condition"
    read_liberty $copy
    file delete $copy
  } else {
    read_liberty $lib
  }
}
read_verilog $netlist
if {[catch {link_design $design} message]} {
  fail "$label: link: $message"
}

# Read the constraints, and refuse any warning they raise
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set text [sta::redirect_string_end]
if {$status} {
  puts $text
  fail "$label: $sdc: $message"
}
set warnings [lsearch -all -inline -regexp [split $text \n] {^Warning}]
foreach line $warnings {
  puts "handoff: | $line"
}
set unmatched [lsearch -all -inline -regexp $warnings {not found}]
if {[llength $unmatched]} {
  fail "$label: [llength $unmatched] unmatched objects in $sdc"
}
if {[llength $warnings]} {
  fail "$label: [llength $warnings] warnings while reading $sdc"
}

# Hold the core period to the grade, so that no SDC is compared against another grade's report
set period [get_property [get_clocks core_clk] period]
set expected [expr {$mode eq "shift" ? 10000 : round(1e6 / $grade)}]
if {abs($period - $expected) > 0.5} {
  fail "$label: core_clk period $period ps in $sdc, $expected ps expected"
}

# Read the parasitics, and time as sign-off does
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every endpoint must be constrained, and the clocks and delays complete. An input without an
# input delay, and an endpoint with no clocked check, pass only where a maximum delay bounds
# their paths, as for an asynchronous reset.
proc bounded {option object} {
  foreach end [sta::find_timing_paths $option $object -path_delay max -group_path_count 1 -endpoint_path_count 1] {
    if {abs([$end slack]) < 1e-6} {
      return 1
    }
  }
  return 0
}
sta::redirect_string_begin
check_setup -verbose
set text [sta::redirect_string_end]
set kind other
set header ""
set problems {}
set bounded_names {}
foreach line [split $text \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[regexp {^Warning: There (?:is|are) \d+ (.*)$} $line -> what]} {
    set header $line
    switch -glob -- $what {
      "input port* missing set_input_delay*" { set kind input }
      "unconstrained endpoint*" { set kind endpoint }
      default {
        set kind other
        lappend problems $header
      }
    }
    continue
  }
  set name [string trim $line]
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  if {$kind eq "input" && $object ne "" && [bounded -from $object]
      || $kind eq "endpoint" && $object ne "" && [bounded -to $object]} {
    lappend bounded_names [expr {$kind eq "input" ? "input $name has no input delay" : "endpoint $name has no clocked check"}]
  } else {
    if {$header ni $problems} {
      lappend problems $header
    }
    lappend problems "  $name"
  }
}
foreach words [lsort -unique $bounded_names] {
  puts "handoff: $words, and a maximum delay bounds it"
}
if {[llength $problems]} {
  foreach line [lrange $problems 0 19] {
    puts "handoff: | $line"
  }
  fail "$label: check_setup reports unconstrained or incomplete items"
}

# Record the worst slack of each side, in ps
set out [open $result.new w]
foreach {side word} {max setup min hold} {
  set slack [sta::worst_slack_cmd $side]
  if {abs($slack) > 1e-6} {
    fail "$label: no $word path is timed"
  }
  set slack_ps [format %.3f [expr {$slack * 1e12}]]
  puts $out "$design $grade $mode $corner $word $slack_ps"
  puts "handoff: $label $word slack $slack_ps ps"
}
close $out
file rename -force $result.new $result
