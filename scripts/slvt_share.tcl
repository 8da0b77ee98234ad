#!/usr/bin/env tclsh
# SLVT share of a level

set usage "usage: slvt_share.tcl ?-limit PERCENT? NETLIST.v|LAYOUT.def ..."
set limit 25.0
set inputs {}
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -limit { set limit [lindex $argv [incr i]] }
    default { lappend inputs $word }
  }
}
if {![llength $inputs] || ![string is double -strict $limit]} {
  puts stderr $usage
  exit 2
}

# Fill, decap and tap cells have no function, so they are counted apart
proc kind_of {master} {
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base vt]} {
    return macro
  }
  if {[regexp {^(FILLER|DECAP|TAPCELL)} $base]} {
    return physical_$vt
  }
  return cell_$vt
}

# Count masters in the COMPONENTS section of a DEF
proc count_def {file} {
  set channel [open $file r]
  set design ""
  set counts [dict create]
  set inside 0
  set declared -1
  set found 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> name]} {
        set design $name
      } elseif {[regexp {^\s*COMPONENTS\s+(\d+)\s*;} $line -> declared]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      set inside 0
      break
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> instance master]} {
      dict incr counts $master
      incr found
    }
  }
  close $channel
  if {$declared < 0} {
    error "no COMPONENTS section in $file"
  }
  if {$found != $declared} {
    error "$file declares $declared components, $found read"
  }
  return [list $design $counts]
}

# Count masters in a Verilog netlist, expanding the hierarchy from its top module
proc count_verilog {file} {
  set keywords {module endmodule input output inout wire reg assign supply0 supply1 tri wand wor
    parameter localparam defparam specify endspecify initial always function endfunction task endtask
    generate endgenerate genvar integer real}
  set channel [open $file r]
  set module ""
  set modules [dict create]
  set instantiated [dict create]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} $line -> name]} {
      set module $name
      set masters [dict create]
      continue
    }
    if {[regexp {^\s*endmodule} $line]} {
      if {$module ne ""} {
        dict set modules $module $masters
      }
      set module ""
      continue
    }
    if {$module eq ""} {
      continue
    }
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*(\(.*)?$} $line -> master instance]} {
      if {$master in $keywords} {
        continue
      }
      dict incr masters $master
      dict set instantiated $master 1
    }
  }
  close $channel
  if {![dict size $modules]} {
    error "no module in $file"
  }
  set tops {}
  foreach name [dict keys $modules] {
    if {![dict exists $instantiated $name]} {
      lappend tops $name
    }
  }
  if {[llength $tops] != 1} {
    error "$file has [llength $tops] top modules ($tops), one expected"
  }
  set top [lindex $tops 0]
  return [list $top [expand $modules $top 0]]
}

proc expand {modules name depth} {
  if {$depth > 50} {
    error "module hierarchy deeper than 50 at $name"
  }
  set counts [dict create]
  dict for {master count} [dict get $modules $name] {
    if {[dict exists $modules $master]} {
      dict for {leaf leaf_count} [expand $modules $master [expr {$depth + 1}]] {
        dict incr counts $leaf [expr {$count * $leaf_count}]
      }
    } else {
      dict incr counts $master $count
    }
  }
  return $counts
}

# Name the stage after the flow's file names
proc stage_of {file} {
  set root [file rootname [file tail $file]]
  if {[regexp {^\d+_(?:\d+_)?([A-Za-z]+)$} $root -> stage]} {
    return $stage
  }
  return [regsub -all {[^A-Za-z0-9]+} $root _]
}

set failures 0
foreach input $inputs {
  puts "slvt: reading $input"
  if {![file readable $input]} {
    puts "slvt: FAIL, $input is missing"
    incr failures
    continue
  }
  if {[catch {
    if {[string match *.def $input]} {
      lassign [count_def $input] level counts
    } else {
      lassign [count_verilog $input] level counts
    }
  } message]} {
    puts "slvt: FAIL, $input could not be read: $message"
    incr failures
    continue
  }

  # Sum by kind and threshold voltage
  set totals [dict create cell_R 0 cell_L 0 cell_SL 0 physical_R 0 physical_L 0 physical_SL 0 macro 0]
  set macros [dict create]
  dict for {master count} $counts {
    set kind [kind_of $master]
    dict incr totals $kind $count
    if {$kind eq "macro"} {
      dict incr macros $master $count
    }
  }
  set cells [expr {[dict get $totals cell_R] + [dict get $totals cell_L] + [dict get $totals cell_SL]}]
  set physical [expr {[dict get $totals physical_R] + [dict get $totals physical_L] + [dict get $totals physical_SL]}]
  if {$cells == 0} {
    puts "slvt: FAIL, no standard cells in $input"
    incr failures
    continue
  }
  set share [expr {100.0 * [dict get $totals cell_SL] / $cells}]
  puts [format "slvt: %s, level %s: %d standard cells, SLVT %d (%.2f%%), LVT %d, RVT %d" \
    $input $level $cells [dict get $totals cell_SL] $share [dict get $totals cell_L] [dict get $totals cell_R]]
  puts [format "slvt: not counted: %d fill, decap and tap cells (%d SLVT), macros and blocks %s" \
    $physical [dict get $totals physical_SL] [expr {[dict size $macros] ? $macros : "none"}]]
  puts [format "FIGURE %s_%s_slvt_pct %.2f" $level [stage_of $input] $share]
  if {$share > $limit} {
    puts [format "slvt: FAIL, %s has %.2f%% SLVT cells, over %.1f%%" $input $share $limit]
    incr failures
  } else {
    puts [format "slvt: pass, %.2f%% within %.1f%%" $share $limit]
  }
}

if {$failures} {
  puts "slvt: FAIL, $failures of [llength $inputs] inputs"
  exit 1
}
puts "slvt: PASS, [llength $inputs] inputs"
