# Spare cell check

# Inputs
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set folder [file dirname $def_file]
set spare_file [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : [file join $folder spares.txt]}]
if {[info exists ::env(CHECK_CHAINS)]} {
  set chain_file $::env(CHECK_CHAINS)
} else {
  set chain_file [file join $folder [file rootname [file tail $def_file]]_scan_chains.txt]
  if {![file exists $chain_file]} {
    set chain_file [file join $folder scan_chains.txt]
  }
}
# Spares that an ECO took into use (its change list) keep their place, cell, clock and chain, but
# are no longer tied
set taken_file [expr {[info exists ::env(CHECK_TAKEN)] ? $::env(CHECK_TAKEN) : ""}]
if {![info exists ::env(CHECK_LEFS)] || $::env(CHECK_LEFS) eq ""} {
  error "spares: CHECK_LEFS is not set"
}
foreach file [concat [list $def_file $spare_file $chain_file] $taken_file $::env(CHECK_LEFS)] {
  if {![file readable $file]} {
    error "spares: cannot read $file"
  }
}

set passed 0
set failed 0
proc pass {item message} {
  puts "spares: PASS $item: $message"
  incr ::passed
}
proc fail {item message} {
  puts "spares: FAIL $item: $message"
  incr ::failed
}

# Show a few members of a long list
proc some {names {count 3}} {
  set text [join [lrange $names 0 [expr {$count - 1}]] ", "]
  if {[llength $names] > $count} {
    append text ", and [expr {[llength $names] - $count}] more"
  }
  return $text
}

# Read the design
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
puts "spares: $level, [file tail $def_file], list $spare_file, chains $chain_file"

# Read the list: name, cell, x, y, clock
set listed [dict create]
set channel [open $spare_file]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*(#|$)} $line]} {
    continue
  }
  lassign $line name cell x y clock
  dict set listed $name [dict create cell $cell x $x y $y clock $clock]
}
close $channel
if {![dict size $listed]} {
  error "spares: $spare_file lists no spare cell"
}

# Read the spares taken
set taken [dict create]
if {$taken_file ne ""} {
  set channel [open $taken_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^spare\s+(\S+)\s+(\S+)} $line -> name cell]} {
      if {![dict exists $listed $name]} {
        error "spares: $taken_file takes $name, which is not listed"
      }
      dict set taken $name $cell
    }
  }
  close $channel
  if {![dict size $taken]} {
    error "spares: $taken_file takes no spare"
  }
  puts "spares: [dict size $taken] spares taken by the ECO ([file tail $taken_file])"
}

# Read the chains: each flop with its chain, clock and place on it
set chain_of [dict create]
set chain_ends [dict create]
set channel [open $chain_file]
set current ""
foreach line [split [read $channel] "\n"] {
  if {[regexp {^chain\s+(\S+)\s+(\S+)\s} $line -> current clock]} {
    continue
  }
  if {$current ne "" && [regexp {^\s+(\S+)} $line -> flop]} {
    dict set chain_of $flop [list $current $clock]
    dict set chain_ends $current $flop
  }
}
close $channel

# Cells of the level, as the flow's reports count them, with the spares apart
set cells 0
set spares [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match spare_* [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
  if {[string match hold* [$inst getName]]} {
    incr hold_cells
  }
}
puts "spares: $cells cells: [dict size $spares] spares and [expr {$cells - [dict size $spares]}] of the design's own, $hold_cells hold cells"

# Every listed spare in place with its cell, and no other
set problems {}
set largest_move 0.0
dict for {name entry} $listed {
  if {![dict exists $spares $name]} {
    lappend problems "$name is missing"
    continue
  }
  set inst [dict get $spares $name]
  set cell [[$inst getMaster] getName]
  if {$cell ne [dict get $entry cell]} {
    lappend problems "$name is $cell, listed as [dict get $entry cell]"
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
    lappend problems "$name is not placed"
  }
  lassign [$inst getLocation] x y
  set move [expr {abs([ord::dbu_to_microns $x] - [dict get $entry x]) + abs([ord::dbu_to_microns $y] - [dict get $entry y])}]
  set largest_move [expr {max($largest_move, $move)}]
}
dict for {name inst} $spares {
  if {![dict exists $listed $name]} {
    lappend problems "$name is not listed"
  }
}
if {[llength $problems]} {
  fail cells "[llength $problems] problems: [some $problems]"
} else {
  pass cells [format "%d spares as listed, none resized or removed, moved at most %.2f um by legalisation" [dict size $listed] $largest_move]
}

# Inputs tied within the group, outputs open but a flop's scan output
set problems {}
dict for {name inst} $spares {
  if {[dict exists $taken $name]} {
    continue
  }
  regexp {^spare_([0-9]+)_} $name -> group
  set is_tie [string match TIE* [[$inst getMaster] getName]]
  set is_flop [string match SDFH* [[$inst getMaster] getName]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && ($is_flop ? $pin eq "D" : 1)} {
      set driver ""
      if {$net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver [[$other getInst] getName]
          }
        }
      }
      if {![string match spare_${group}_tie* $driver]} {
        lappend problems "$name/$pin is not tied in group $group"
      }
    } elseif {[$iterm isOutputSignal] && !$is_tie && !$is_flop && $net ne "NULL" && [llength [$net getITerms]] > 1} {
      lappend problems "$name/$pin drives a load"
    }
  }
}
if {[llength $problems]} {
  fail ties "[llength $problems] problems: [some $problems]"
} else {
  pass ties "every gate and flop data input tied in its own group, gate outputs open[expr {[dict size $taken] ? ", but the [dict size $taken] spares taken" : ""}]"
}

# Flops: on the listed clock port through the tree alone, and inside a chain of that clock
set clock_problems {}
set chain_problems {}
set flops 0
dict for {name entry} $listed {
  if {![string match SDFH* [dict get $entry cell]] || ![dict exists $spares $name]} {
    continue
  }
  incr flops
  set net [[[dict get $spares $name] findITerm CLK] getNet]
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL" && $source eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set source [$bterm getName]
      }
    }
    if {$source ne ""} {
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
      set source [expr {$driver eq "" ? "an undriven net" : "[[$driver getMaster] getName] [$driver getName]"}]
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$source ne [dict get $entry clock]} {
    lappend clock_problems "$name is clocked from $source, listed on [dict get $entry clock]"
  }
  if {![dict exists $chain_of $name]} {
    lappend chain_problems "$name is on no chain"
    continue
  }
  lassign [dict get $chain_of $name] chain clock
  if {$clock ne [dict get $entry clock]} {
    lappend chain_problems "$name is on chain $chain of $clock"
  }
  if {[dict get $chain_ends $chain] eq $name} {
    lappend chain_problems "$name ends chain $chain"
  }
}
if {[llength $clock_problems]} {
  fail clocks "[llength $clock_problems] problems: [some $clock_problems]"
} else {
  pass clocks "$flops spare flops, each on its clock port through the tree alone, ahead of every clock gate"
}
if {[llength $chain_problems]} {
  fail chains "[llength $chain_problems] problems: [some $chain_problems]"
} else {
  pass chains "$flops spare flops on chains of their own clock, none at a chain's end"
}

puts "spares: $level [file tail $def_file]: $passed items passed, $failed items failed"
exit [expr {$failed > 0}]
