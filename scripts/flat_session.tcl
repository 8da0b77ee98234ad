# Flat session of both levels

proc fail {message} {
  set grade [expr {[info exists ::grade] ? "$::grade MHz, " : ""}]
  puts "$::prefix: FAIL, $grade$message"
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

set grade [setting CORE_GRADE_MHZ]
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

# Check every input before the long steps. A SPEF variable set to none times without parasitics.
set parasitics [expr {$top_spef ne "none" && $block_spef ne "none"}]
set inputs [list $top_netlist $block_netlist $sdc {*}$libs]
if {[info exists extra_inputs]} {
  lappend inputs {*}$extra_inputs
}
if {$parasitics} {
  lappend inputs $top_spef $block_spef
}
foreach file $inputs {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}
puts "$::prefix: $grade MHz grade, $mode mode, $corner corner"
puts "$::prefix: top $top_netlist, slice $block_netlist"

# Read the corner's cells and macros, then both netlists
# The kit's clock gates make their clock arc conditional on an open gate, and OpenSTA then passes
# no edge through a gate whose test enable is held at 1, which leaves every register behind it
# untimed in shift. The libraries are read without that condition, as sign-off reads them.
source [file join [file dirname [info script]] liberty_gates.tcl]
set gate_arcs 0
foreach lib $libs {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy [file join [setting FLAT_WORK /tmp] $::prefix.[pid].[file tail $lib]]
    incr gate_arcs [copy_without_gate_condition $lib $copy]
    read_liberty $copy
    file delete $copy
  } else {
    read_liberty $lib
  }
}
if {!$gate_arcs} {
  fail "no clock gate arc with an open-gate condition in the libraries"
}
puts "$::prefix: $gate_arcs clock gate arcs read without their condition"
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
  puts "$::prefix: parasitics $top_spef, and $block_spef for each slice"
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
  puts "$::prefix: $drivers drivers without parasitics, $missing of them with loads"
  if {$missing} {
    fail "$missing loaded nets have no parasitics, for example $examples"
  }
} else {
  puts "$::prefix: no parasitics, so these figures are not sign-off figures"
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

# Hold the core period to the grade, so that no grade is timed with another's constraints
set core_period [get_property [get_clocks core_clk] period]
set grade_period [expr {$mode eq "shift" ? 10000 : round(1e6 / $grade)}]
if {abs($core_period - $grade_period) > 0.5} {
  fail "core_clk period $core_period ps in $sdc, $grade_period ps expected"
}
set sdc_warnings [regexp -all -line {^Warning} $text]
if {$sdc_warnings} {
  puts "$::prefix: $sdc_warnings warnings while reading $sdc, first ones:"
  foreach line [lrange [lsearch -all -inline [split $text \n] Warning*] 0 4] {
    puts "$::prefix: | $line"
  }
}

# Clock arrival at each rising-edge register, midway between early and late, or the early or
# late arrival alone
# Memories and clock gates are no sinks of the tree, so they are left out.
proc register_arrivals {{which mid}} {
  set edge [sta::time_sta_ui [lindex [[get_clocks core_clk] waveform] 0]]
  set arrivals {}
  set unclocked {}
  set registers [all_registers -rise_clock core_clk -edge_triggered -clock_pins]
  foreach pin $registers {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $output clocks]]} {
        set gate 1
      }
    }
    if {$gate} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      lappend unclocked [get_full_name $pin]
      continue
    }
    switch $which {
      early {set time $early}
      late {set time $late}
      default {set time [expr {($early + $late) / 2.0}]}
    }
    dict set arrivals [get_full_name $cell] [expr {$time - $edge}]
  }
  if {[llength $unclocked] || ![dict size $arrivals]} {
    fail "[llength $unclocked] of [llength $registers] registers get no rising edge of core_clk, for example [lrange $unclocked 0 2]"
  }
  return $arrivals
}

# Instance that holds a cell: a slice, or top for the top's own cells
proc owner_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> owner]} {
    return $owner
  }
  return top
}

# Leaf pins on the net of a slice pin, inside the slice and outside it
proc boundary_leaves {pin} {
  regexp {^(.*)/[^/]+$} [get_full_name $pin] -> instance
  set inside {}
  set outside {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set leaf [$connected next]
    if {[get_property $leaf is_hierarchical]} {
      continue
    }
    if {[string first $instance/ [get_full_name $leaf]] == 0} {
      lappend inside $leaf
    } else {
      lappend outside $leaf
    }
  }
  $connected finish
  return [list $inside $outside]
}
