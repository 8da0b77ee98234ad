# Clock gate arcs of the kit's libraries

# Copy a library with the clock gates' open-gate condition left out of their clock arc, and
# return how many arcs were changed
proc copy_without_gate_condition {lib copy} {
  set in [open $lib]
  set lines [split [read $in] \n]
  close $in
  set cell ""
  set pin ""
  set in_timing 0
  set kept {}
  set removed 0
  foreach line $lines {
    regexp {^\s*cell \((\S+)\)} $line -> cell
    regexp {^\s*pin \((\S+)\)} $line -> pin
    if {[regexp {^\s*timing \(\)} $line]} {
      set in_timing 1
    } elseif {[regexp {[{}]} $line]} {
      set in_timing 0
    }
    if {$in_timing && [string match ICG* $cell] && $pin eq "GCLK"
        && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      incr removed
      continue
    }
    lappend kept $line
  }
  set out [open $copy w]
  puts -nonewline $out [join $kept \n]
  close $out
  return $removed
}
