#!/usr/bin/env tclsh
# Scan shift through every chain

set options [dict create -level "" -netlist "" -chains "" -block-netlist "" -block-chains "" \
  -cells "" -models tb/models -work "" -flow build/flow -seed 1]
foreach {name value} $argv {
  if {![dict exists $options $name]} {
    puts stderr "scan: unknown option $name"
    exit 2
  }
  dict set options $name $value
}
set level [dict get $options -level]
if {$level ni {slice streamer}} {
  puts stderr "usage: scan_shift.tcl -level slice|streamer -cells CELL_MODELS.f ?-netlist FILE? ?-chains FILE? ?-block-netlist FILE? ?-block-chains FILE? ?-work DIR?"
  exit 2
}
set flow [dict get $options -flow]
foreach {key default} [list -netlist $flow/$level/6_final.v -chains $flow/$level/scan_chains.txt \
    -block-netlist $flow/slice/6_final.v -block-chains $flow/slice/scan_chains.txt -work build/own/scan_shift/$level] {
  if {[dict get $options $key] eq ""} {
    dict set options $key $default
  }
}
set work [dict get $options -work]
set simulator [expr {[info exists env(SIM_RUN)] ? $env(SIM_RUN) : "tools/sim.sh"}]

proc fail {message} {
  puts "scan: FAIL, $message"
  exit 1
}

# Check the inputs first, so that a missing chain table or netlist is named
set chain_files [list [dict get $options -chains]]
set netlists [list [dict get $options -netlist]]
if {$level eq "streamer"} {
  lappend chain_files [dict get $options -block-chains]
  lappend netlists [dict get $options -block-netlist]
}
foreach file $chain_files {
  if {![file readable $file]} {
    fail "no chain table $file (the flow writes it when it stitches the chains)"
  }
}
foreach file [concat $netlists [list [dict get $options -cells]]] {
  if {![file readable $file]} {
    fail "missing input $file"
  }
}

# Read the chains: {port {clock flops}}
proc read_chains {file} {
  set chains [dict create]
  set channel [open $file r]
  set port ""
  set line_number 0
  while {[gets $channel line] >= 0} {
    incr line_number
    if {[regexp {^\s*(#|$)} $line]} {
      continue
    }
    if {[regexp {^chain\s+(\d+)\s+(\S+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s*$} $line -> port clock in out count]} {
      if {$in != $port || $out != $port} {
        close $channel
        error "$file line $line_number: chain $port uses scan_in\[$in\] and scan_out\[$out\]"
      }
      dict set chains $port [dict create clock $clock count $count flops {}]
      continue
    }
    if {$port ne "" && [regexp {^\s+(\S+)\s*$} $line -> flop]} {
      dict with chains $port {
        lappend flops $flop
      }
      continue
    }
    close $channel
    error "$file line $line_number not understood: $line"
  }
  close $channel
  if {![dict size $chains]} {
    error "$file defines no chain"
  }
  dict for {port chain} $chains {
    if {[llength [dict get $chain flops]] != [dict get $chain count]} {
      error "$file: chain $port declares [dict get $chain count] flops and lists [llength [dict get $chain flops]]"
    }
  }
  return $chains
}

# Read instance masters of a netlist's flops, and the width of its scan_in port
proc read_flops {file} {
  set masters [dict create]
  set width 0
  set channel [open $file r]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*input\s+\[(\d+):0\]\s+scan_in\s*;} $line -> msb]} {
      set width [expr {$msb + 1}]
    } elseif {[regexp {^\s*input\s+scan_in\s*;} $line]} {
      set width 1
    } elseif {[regexp {^\s*((?:SDF|DFF|DHL|DLL)\S*_ASAP7_75t_\S+)\s+\\?(\S+)\s*(\(|$)} $line -> master name]} {
      dict set masters $name $master
    }
  }
  close $channel
  if {$width == 0} {
    error "$file has no scan_in port"
  }
  return [list $width $masters]
}

# Count the flops of a chain whose only output is QN, so that each inverts the shifted bit
proc inversions {chain masters netlist} {
  set count 0
  foreach flop [dict get $chain flops] {
    if {![dict exists $masters $flop]} {
      error "flop $flop of the chain table is not in $netlist"
    }
    set master [dict get $masters $flop]
    if {![regexp {^SDF[HL]x} $master]} {
      error "flop $flop is a $master, not a scan flop"
    }
    incr count
  }
  return $count
}

puts "scan: $level, netlist [dict get $options -netlist], chains [dict get $options -chains]"
if {[file mtime [dict get $options -chains]] > [file mtime [dict get $options -netlist]] + 60} {
  puts "scan: note, the chain table is newer than the netlist, so the layout may be in the middle of a run"
}
if {[catch {
  set chains [read_chains [dict get $options -chains]]
  lassign [read_flops [dict get $options -netlist]] width masters
  set table [dict create]
  dict for {port chain} $chains {
    set inverting [inversions $chain $masters [dict get $options -netlist]]
    dict set table $port [list [dict get $chain count] [expr {$inverting % 2}] "$level chain $port on [dict get $chain clock]"]
  }

  # A slice's chains pass through the top on bits 6k to 6k+5 of slice k
  if {$level eq "streamer"} {
    set block_chains [read_chains [dict get $options -block-chains]]
    lassign [read_flops [dict get $options -block-netlist]] block_width block_masters
    set channel [open [dict get $options -netlist]]
    set slices [regexp -all -line {^\s*slice\s+\\?\S+\s*\(} [read $channel]]
    close $channel
    if {$slices == 0} {
      error "no slice instance in [dict get $options -netlist]"
    }
    for {set slice 0} {$slice < $slices} {incr slice} {
      dict for {port chain} $block_chains {
        set bit [expr {$slice * $block_width + $port}]
        if {[dict exists $table $bit]} {
          error "scan_in\[$bit\] is both a top chain and chain $port of slice $slice"
        }
        set inverting [inversions $chain $block_masters [dict get $options -block-netlist]]
        dict set table $bit [list [dict get $chain count] [expr {$inverting % 2}] "slice $slice chain $port"]
      }
    }
  }
} message]} {
  fail $message
}

# Every scan_in bit needs a chain
set plusargs {}
for {set bit 0} {$bit < $width} {incr bit} {
  if {![dict exists $table $bit]} {
    fail "scan_in\[$bit\] has no chain in the chain table"
  }
  lassign [dict get $table $bit] length invert name
  puts [format "scan: scan_in\[%d\] %s, %d flops, %s" $bit $name $length [expr {$invert ? "inverting" : "not inverting"}]]
  lappend plusargs "+length$bit=$length" "+invert$bit=$invert"
}
if {[dict size $table] != $width} {
  fail "the chain table names [dict size $table] chains and the netlist has $width scan_in bits"
}

# Simulate the flush
file mkdir $work
set files [list -f [dict get $options -cells]]
foreach model {fakeram_256x128 fakeram_256x64} {
  lappend files [file join [dict get $options -models] $model.sv]
}
if {$level eq "streamer"} {
  lappend files [dict get $options -block-netlist]
}
lappend files [dict get $options -netlist] tests/scan_shift_tb.sv
set command [list {*}$simulator -log $work/scan_shift.log -netlist -top scan_shift_tb {*}$files +seed=[dict get $options -seed] {*}$plusargs]
if {$level eq "slice"} {
  lappend command -define SCAN_LEVEL_SLICE
}
puts "scan: simulating, log $work/scan_shift.log"
set status [catch {exec {*}$command >@ stdout 2>@ stderr} message]
if {![file readable $work/scan_shift.log]} {
  fail "the simulator wrote no log: $message"
}
set channel [open $work/scan_shift.log]
set log [read $channel]
close $channel
foreach line [split $log \n] {
  if {[string match "scan: chain*" $line]} {
    puts $line
  }
}
set passed [regexp -line {^scan: PASS, (\d+) chains$} $log -> count]
puts "FIGURE scan_${level}_chains $width"
puts "FIGURE scan_${level}_failed_chains [regexp -all -line {^scan: chain \d+ FAILS} $log]"
if {$status || !$passed || $count != $width} {
  foreach line [lrange [split [string trim $log] \n] end-5 end] {
    puts "scan: | $line"
  }
  fail "$level shift failed (simulator status $status), see $work/scan_shift.log"
}
puts "scan: PASS, $level, $width chains flushed"
