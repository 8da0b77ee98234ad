# Scan chain trace on the final database

# Walk every chain from its scan_in port through buffers and inverters to each SI pin, and on to
# its scan_out port, in the order that stitching wrote. Repairs may have put cells on the way, so
# the final chain file gives for each flop the inverters ahead of its SI pin; the shift
# simulation takes the inversions from there. A chain that does not close stops the stage.
set block [ord::get_db_block]
set planned [file join $::env(RESULTS_DIR) scan_chains.txt]
set traced [file join $::env(RESULTS_DIR) 6_final_scan_chains.txt]

# Pins reached from a net through buffers and inverters, each with the inverters on the way
proc scan_reach {net} {
  set found [dict create]
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set next {}
    foreach item $nets {
      lassign $item current inversions
      foreach bterm [$current getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          dict set found [$bterm getName] $inversions
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] $inversions]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
          lappend next [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
          dict set found "[$inst getName]/SI" $inversions
        }
      }
    }
    set nets $next
  }
  return $found
}

set in [open $planned]
set lines [split [read $in] "\n"]
close $in
set chains {}
foreach line $lines {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\S+) (\d+)} $line -> index clock scan_in scan_out count]} {
    lappend chains [list $index $clock $scan_in $scan_out]
    set members($index) {}
  } elseif {[regexp {^  (\S+)} $line -> name]} {
    lappend members($index) $name
  }
}
if {![llength $chains]} {
  error "scan: no chains in $planned"
}

set out [open $traced w]
puts $out "# scan chains of $::env(DESIGN_NAME) as routed: chain, clock, scan_in port, scan_out port, flops"
puts $out "# each flop line: instance, then the inverters between the previous stage's output and its SI pin;"
puts $out "# every flop is SDFH, whose QN output inverts once more; the last number of a chain counts the"
puts $out "# inverters from the last QN to scan_out"
foreach chain $chains {
  lassign $chain index clock scan_in scan_out
  set net [[$block findBTerm $scan_in] getNet]
  puts $out "chain $index $clock $scan_in $scan_out [llength $members($index)]"
  foreach name $members($index) {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst eq "NULL"} {
      error "scan: chain $index names $name, which the design does not have"
    }
    set reach [scan_reach $net]
    set key "[$inst getName]/SI"
    if {![dict exists $reach $key]} {
      error "scan: chain $index is broken ahead of $name"
    }
    puts $out "  $name [dict get $reach $key]"
    set net [[$inst findITerm QN] getNet]
  }
  set reach [scan_reach $net]
  if {![dict exists $reach $scan_out]} {
    error "scan: chain $index does not reach $scan_out"
  }
  puts $out "end $scan_out [dict get $reach $scan_out]"
  puts "scan: chain $index traced, [llength $members($index)] flops from $scan_in to $scan_out"
}
close $out
puts "scan: routed chains written to $traced"
