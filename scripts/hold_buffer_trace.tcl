# Hold buffer trace

# Follows each hold buffer of a placed or routed level forward through buffers to the pins that it
# delays, and counts the buffers by the group of those pins: a register of a top unit, a block's
# input pin, or a top output port. Run in OpenROAD on the level's DEF:
#   TRACE_DEF=... TRACE_LEFS="..." openroad -exit -no_splash scripts/hold_buffer_trace.tcl

foreach variable {TRACE_DEF TRACE_LEFS} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "trace: FAIL, $variable is not set"
    exit 1
  }
}
foreach lef $::env(TRACE_LEFS) {
  read_lef $lef
}
read_def $::env(TRACE_DEF)
set block [ord::get_db_block]

# Name the group of one sink pin
proc sink_group {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return "block input [regsub {\[[0-9]+\]$} [[$iterm getMTerm] getName] {}]"
  }
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} {
    # Name the register itself for the unit that TRACE_DETAIL names
    if {[info exists ::env(TRACE_DETAIL)] && $unit eq $::env(TRACE_DETAIL)} {
      return "[regsub -all {\\?\[[0-9]+\\?\]} [regsub {\$.*$} $name {}] {}] [[$iterm getMTerm] getName]"
    }
    return "$unit register"
  }
  return "logic cell"
}
proc is_buffer {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}
}

# Follow one buffer's output to its sinks
proc buffer_sinks {inst} {
  set found {}
  set pending [list $inst]
  set seen [dict create]
  while {[llength $pending]} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach output [$current getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set net [$output getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        lappend found "output port [regsub {\[[0-9]+\]$} [$bterm getName] {}]"
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set sink [$iterm getInst]
        if {[is_buffer $sink]} {
          lappend pending $sink
        } else {
          lappend found [sink_group $iterm]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Count the buffers by group
# TRACE_PREFIX traces other repair buffers the same way (load_slew, rebuffer)
set prefix hold
if {[info exists ::env(TRACE_PREFIX)] && $::env(TRACE_PREFIX) ne ""} {
  set prefix $::env(TRACE_PREFIX)
}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match $prefix* [$inst getName]]} {
    continue
  }
  incr total
  set groups [buffer_sinks $inst]
  if {[llength $groups] == 1} {
    set key [lindex $groups 0]
  } elseif {[llength $groups] == 0} {
    set key "no sink"
  } else {
    set key "several groups"
  }
  dict incr counts $key
}
puts "trace: $total $prefix buffers in $::env(TRACE_DEF)"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "trace: %6d  %s" $count $key]
}
