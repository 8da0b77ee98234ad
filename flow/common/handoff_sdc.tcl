# Stand-alone constraints of one mode at one corner

# The mode is chosen as sign-off chooses it, and only the corner's own libraries are loaded, as
# sign-off times one corner a session: each port delay then takes as reference the register
# nearest that corner's mean clock arrival, which differs from corner to corner.
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set grade $::env(CORE_GRADE_MHZ)
set stem ${grade}mhz_${mode}_$corner
if {$corner ni {ss ff}} {
  error "handoff: no constraints for corner $corner"
}
set ::env(SIGNOFF_MODE) $mode
set ::corners [list $corner]

# With HANDOFF_SIGNOFF_TIMER set, the session runs in sign-off's timer and reads the level as
# sign-off does: the routed DEF, and the kit's clock gates without the open-gate condition on
# their clock arc (a gate whose test enable is held at 1 would otherwise pass no edge in shift,
# and leave the registers behind it out of the mean clock arrival). The port-budget helper then
# takes the reference registers that sign-off takes. The router's own session reads its database.
set signoff_timer [expr {[info exists ::env(HANDOFF_SIGNOFF_TIMER)] && $::env(HANDOFF_SIGNOFF_TIMER)}]
set gate_copies {}
if {$signoff_timer} {
  source scripts/liberty_gates.tcl
  set variable [string toupper $corner]_LIB_FILES
  set libs {}
  foreach lib $::env($variable) {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set copy [file join $::env(RESULTS_DIR) handoff_${stem}_[file tail $lib]]
      if {![copy_without_gate_condition $lib $copy]} {
        error "handoff: no clock gate arc with an open-gate condition in $lib"
      }
      lappend gate_copies $copy
      set lib $copy
    }
    lappend libs $lib
  }
  if {![llength $gate_copies]} {
    error "handoff: no sequential library among $variable"
  }
  set ::env($variable) $libs
}
source flow/common/setup.tcl
foreach copy $gate_copies {
  file delete $copy
}

# Load the routed level with its parasitics
set spef [file join $results 6_final.spef]
if {$signoff_timer} {
  set odb [file join $results 6_final.def]
  read_def $odb
} else {
  set odb [file join $results 6_final.odb]
  read_db $odb
}
read_spef $spef

# Read the source's lines, for the reasons written above its exceptions
set sdc_file $::env(SDC_FILE)
set sdc_path [file normalize $sdc_file]
set in [open $sdc_path]
set sdc_lines [split [read $in] \n]
close $in

# Name an object as the written SDC names it: kind and name, without escapes
proc object_label {object} {
  switch [sta::object_type $object] {
    Clock { return clock:[get_name $object] }
    Port { set kind port }
    Pin { set kind pin }
    Instance { set kind cell }
    Net { set kind net }
    LibertyCell { return lib_cell:[get_name $object] }
    default { error "handoff: no label for an object of type [sta::object_type $object]" }
  }
  return $kind:[string map {\\ {}} [get_full_name $object]]
}

# Reduce a command to what both forms share: options, with the objects that follow them
# sorted; numbers are left out, because the written file gives them in its own format
proc exception_key {command arguments} {
  set items {}
  set option ""
  foreach argument $arguments {
    if {[regexp {^-[a-z_]+$} $argument]} {
      if {$option ne ""} {
        lappend items $option
      }
      set option $argument
      continue
    }
    if {[string is double -strict $argument]} {
      continue
    }
    lappend items "$option=[join [lsort [concat {*}$argument]] ,]"
    set option ""
  }
  if {$option ne ""} {
    lappend items $option
  }
  return [list $command {*}[lsort $items]]
}

# Collect the comment lines right above a line of the source
proc reason_above {line} {
  set reason {}
  for {set at [expr {$line - 2}]} {$at >= 0} {incr at -1} {
    set text [string trim [lindex $::sdc_lines $at]]
    if {![string match #* $text]} {
      break
    }
    set reason [linsert $reason 0 $text]
  }
  return $reason
}

# Record each exception as the source sets it, with its line
set exception_commands {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups
  set_case_analysis set_disable_timing}
set exceptions {}
proc note_exception {command arguments} {
  set line 0
  for {set level [info frame]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame file] && [file normalize [dict get $frame file]] eq $::sdc_path} {
      set line [dict get $frame line]
      break
    }
  }
  if {!$line} {
    error "handoff: $command is not set by a line of $::sdc_file"
  }
  set words {}
  foreach argument $arguments {
    if {[llength $argument] && [sta::is_object [lindex $argument 0]]} {
      lappend words [lmap object $argument { object_label $object }]
    } else {
      lappend words $argument
    }
  }
  set reason [reason_above $line]
  if {![llength $reason]} {
    error "handoff: $::sdc_file line $line, $command has no written reason above it"
  }
  lappend ::exceptions [list [exception_key $command $words] $reason $line]
}
foreach command $exception_commands {
  rename ::$command ::handoff_real_$command
  proc ::$command {args} [format {
    note_exception %1$s $args
    set call [linsert $args 0 ::handoff_real_%1$s]
    uplevel 1 $call
  } $command]
}

# Source the constraints after the clock tree, as sign-off does, with the clocks propagated
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
puts "flow: $design $grade MHz $mode [string toupper $corner] constraints, [llength $exceptions] exceptions in $sdc_file"

# Write the constraints as the timer holds them
set written [file join $results ${design}_$stem.sdc]
write_sdc -no_timestamp $written.raw

# Name the written objects as object_label does, and exceptions by their key
set reader [interp create -safe]
foreach {getter kind} {get_ports port get_pins pin get_clocks clock get_cells cell get_nets net get_lib_cells lib_cell} {
  $reader eval [list proc $getter {args} [format {
    return [lmap name [lindex $args end] { string cat %s: [string map {\\ {}} $name] }]
  } $kind]]
}
proc written_key {command args} {
  return [exception_key $command $args]
}
foreach command $exception_commands {
  $reader alias $command written_key $command
}

# Copy the written file under a title line, with each exception's reason above it
set in [open $written.raw]
set out [open $written.new w]
puts $out "# $design constraints, $grade MHz grade, mode $mode, corner [string toupper $corner], written from $sdc_file on $odb and $spef"
set started 0
set command ""
set matched {}
foreach line [split [read $in] \n] {
  if {!$started} {
    if {![string match current_design* $line]} {
      continue
    }
    set started 1
  }
  append command $line \n
  if {$line eq "current_design $design"} {
    puts $out $line
    # State the units, which are the kit's, and on-chip variation, which sign-off times with;
    # write_sdc leaves both out
    puts $out "set_units -time ps -capacitance fF"
    puts $out "set_operating_conditions -analysis_type on_chip_variation"
    set command ""
    continue
  }
  if {[string index $line end] eq "\\" || ![info complete $command]} {
    continue
  }
  regexp {^\s*(\S*)} $command -> name
  if {$name in $exception_commands} {
    set key [$reader eval $command]
    set found -1
    foreach index [lsearch -all -exact -index 0 $exceptions $key] {
      if {$index ni $matched} {
        set found $index
        break
      }
    }
    if {$found < 0} {
      error "handoff: written exception with no source line: [string trim $command]"
    }
    lappend matched $found
    foreach text [lindex $exceptions $found 1] {
      puts $out $text
    }
  }
  # Name the driving cell without its library, whose name is the corner's library file's, so
  # that a session reads it from whichever library it has loaded
  if {$name eq "set_driving_cell"} {
    regsub { -library \S+} $command {} command
  }
  puts -nonewline $out $command
  set command ""
}
close $in
close $out

# Every exception of the source must have reached the written file
for {set index 0} {$index < [llength $exceptions]} {incr index} {
  if {$index ni $matched} {
    error "handoff: the exception of $sdc_file line [lindex $exceptions $index 2] is missing from the written file"
  }
}
file rename -force $written.new $written
file delete $written.raw
puts "flow: $design $grade MHz $mode [string toupper $corner] constraints in $written, [llength $matched] exceptions with their reasons"
