# Clock gate placement

# A root gate (ROOT_CLOCK_GATES) goes right behind its clock pin, so that the whole gated tree
# starts there; every other gate goes to the middle of its registers. Legalisation follows.
set block [ord::get_db_block]
set core [$block getCoreArea]
set roots {}
if {[info exists ::env(ROOT_CLOCK_GATES)]} {
  set roots $::env(ROOT_CLOCK_GATES)
}

foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set root 0
  foreach pattern $roots {
    if {[string match $pattern $name]} {
      set root 1
    }
  }
  if {$root} {
    set source [[$inst findITerm CLK] getNet]
    set pin_box ""
    foreach bterm [$source getBTerms] {
      set pin_box [$bterm getBBox]
    }
    if {$pin_box eq ""} {
      error "clock gates: root gate $name is not on a clock port"
    }
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {max([$core yMin], min([$core yMax], ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  } else {
    set sinks 0
    set x 0
    set y 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        set box [[$iterm getInst] getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr sinks
      }
    }
    if {!$sinks} {
      continue
    }
    set x [expr {$x / $sinks}]
    set y [expr {$y / $sinks}]
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "clock gates: %s at (%.2f, %.2f)%s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [expr {$root ? ", behind the clock pin" : ""}]]
}
