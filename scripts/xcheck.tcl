#!/usr/bin/env tclsh
# Four-state reset check of the RTL

package require json

set design designs/streamer.json
set models tb/models
set work build/own/xcheck
set replacements [dict create]
for {set i 0} {$i < [llength $argv]} {incr i} {
  set word [lindex $argv $i]
  switch -- $word {
    -design { set design [lindex $argv [incr i]] }
    -models { set models [lindex $argv [incr i]] }
    -work { set work [lindex $argv [incr i]] }
    -replace {
      lassign [split [lindex $argv [incr i]] =] original replacement
      dict set replacements $original $replacement
    }
    default {
      puts stderr "usage: xcheck.tcl ?-design JSON? ?-models DIR? ?-work DIR? ?-replace RTL_FILE=OTHER_FILE?"
      exit 2
    }
  }
}
set simulator [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "tools/sim.sh"}]

proc fail {message} {
  puts "xcheck: FAIL, $message"
  exit 1
}

# Take the RTL from the design description, and the macro and clock gate models from the bench
if {![file readable $design]} {
  fail "missing $design"
}
set channel [open $design]
set description [json::json2dict [read $channel]]
close $channel
if {![dict exists $description files] || ![llength [dict get $description files]]} {
  fail "$design lists no files"
}
set files {}
foreach file [dict get $description files] {
  if {[dict exists $replacements $file]} {
    puts "xcheck: $file replaced by [dict get $replacements $file]"
    lappend files [dict get $replacements $file]
    dict unset replacements $file
  } else {
    lappend files $file
  }
}
if {[dict size $replacements]} {
  fail "[dict keys $replacements] not among the sources of $design"
}
set model_files [lsort [glob -nocomplain -directory $models *.sv]]
if {![llength $model_files]} {
  fail "no models in $models"
}
lappend files {*}$model_files tests/xcheck_tb.sv
foreach file $files {
  if {![file readable $file]} {
    fail "missing source $file"
  }
}

# Simulate from an unknown state
file mkdir $work
puts "xcheck: [llength $files] sources, log $work/xcheck.log"
set status [catch {exec {*}$simulator -log $work/xcheck.log -top xcheck_tb {*}$files >@ stdout 2>@ stderr} message]
if {![file readable $work/xcheck.log]} {
  fail "the simulator wrote no log: $message"
}
set channel [open $work/xcheck.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
  if {[string match "xcheck:*" $line] || [string match "FIGURE *" $line]} {
    puts $line
  }
}
if {$status || ![regexp -line {^xcheck: PASS$} $log]} {
  foreach line [lrange [split [string trim $log] \n] end-5 end] {
    puts "xcheck: | $line"
  }
  fail "see $work/xcheck.log"
}
puts "xcheck: PASS, no control output unknown after reset"
