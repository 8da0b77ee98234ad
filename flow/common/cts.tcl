# Clock tree stage

set ::corners {ss ff}
set ::hold_repair_margin $::env(HOLD_MARGIN)
source flow/common/setup.tcl
load_stage 3_place
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
run_hook PRE_CTS_TCL

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the
# registers, and hold at their pins would then cost hundreds of buffers.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend sram_clocks [list $inst [$net getName]]
  $pin disconnect
}
puts "flow: [llength $sram_clocks] SRAM clock pins taken off the tree"

# Build the tree
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -max_skew $::env(CTS_MAX_SKEW)

# Hang each SRAM clock pin on the register tree
# The leaf nearest the SRAM's clock pin gives its driver's input net. A buffer on the same net,
# placed at the pin, drives the SRAM alone, so that the SRAM is clocked with the registers and
# adds no load to their leaf. It is a copy of the leaf buffer, or SRAM_CLOCK_BUFFER where the
# level names one.
set sram_clock_master ""
if {[info exists ::env(SRAM_CLOCK_BUFFER)] && $::env(SRAM_CLOCK_BUFFER) ne ""} {
  set sram_clock_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if {$sram_clock_master eq "NULL"} {
    error "cts: no cell $::env(SRAM_CLOCK_BUFFER)"
  }
}
proc tree_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      set leaf 0
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|CKINV)} [$master getName]] && ![$master isBlock]} {
          set output [$inst findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        } else {
          set leaf 1
        }
      }
      if {$leaf} {
        lappend leaves $current
      }
    }
    set nets $next
  }
  return $leaves
}
set sram_index 0
foreach item $sram_clocks {
  lassign $item inst net_name
  set root [$block findNet $net_name]
  set pin_box [[$inst findITerm clk] getBBox]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isOutputSignal]} {
        set box [[$iterm getInst] getBBox]
        set distance [expr {abs([$box xMin] - [$pin_box xMin]) + abs([$box yMin] - [$pin_box yMin])}]
        if {$best eq "" || $distance < $best_distance} {
          set best $iterm
          set best_distance $distance
        }
      }
    }
  }
  incr sram_index
  set clock_net [odb::dbNet_create $block "sram_clock_$sram_index"]
  $clock_net setSigType CLOCK
  [$inst findITerm clk] connect $clock_net
  if {$best eq ""} {
    error "cts: no leaf of $net_name near [$inst getName]"
  }
  set leaf_buffer [$best getInst]
  set parent [[$leaf_buffer findITerm A] getNet]
  set master [expr {$sram_clock_master ne "" ? $sram_clock_master : [$leaf_buffer getMaster]}]
  set buffer [odb::dbInst_create $block $master "sram_clock_buffer_$sram_index"]
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $clock_net
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clock from %s on %s" [$inst getName] [$buffer getName] [$parent getName]]
}
global_connect
detailed_placement

# Read the constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Balance the blocks' registers against the top's
# The tree builder balances a block by the latest path of its timing view, which clocks the
# block's registers up to 40 ps before the top's. Delay buffers ahead of each block's clock pin
# close the gap between the top's mean register latency and the block's (its pin's latency plus
# the mean that the block's own flow measured) at SS.
proc pin_latency {pin} {
  with_output_to_variable text {report_arrival -scene ss -digits 3 $pin}
  if {![regexp {\^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "cts: no clock arrival at $pin"
  }
  expr {($early + $late) / 2}
}
proc register_latency {clock} {
  set pins [dict get [::clock_arrival::sinks $clock] ss]
  expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}
}
if {[info exists ::env(BLOCK_LATENCY_FILES)]} {
  set block_latency [dict create]
  foreach file $::env(BLOCK_LATENCY_FILES) {
    set in [open $file]
    foreach line [split [string trim [read $in]] "\n"] {
      dict set block_latency [file rootname [file tail $file]] [lindex $line 0] [lindex $line 1]
    }
    close $in
  }
  set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set fine_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]
  set block_offset 0.0
  if {[info exists ::env(BLOCK_CLOCK_OFFSET)] && $::env(BLOCK_CLOCK_OFFSET) ne ""} {
    set block_offset $::env(BLOCK_CLOCK_OFFSET)
  }
  set top_latency [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} {
      continue
    }
    set key [$master getName]_ss
    if {![dict exists $block_latency $key]} {
      error "cts: no clock latency of [$master getName] at SS"
    }
    # The block's clock ports carry the names of its clocks
    dict for {clock inside} [dict get $block_latency $key] {
      set iterm [$inst findITerm $clock]
      if {$iterm eq "NULL"} {
        error "cts: [$inst getName] has no clock pin $clock"
      }
      set pin_name [$inst getName]/$clock
      if {![dict exists $top_latency $clock]} {
        dict set top_latency $clock [register_latency $clock]
      }
      set target [expr {[dict get $top_latency $clock] - $inside + $block_offset}]
      # Coarse buffers first, then one fast buffer if it brings the pin nearer its target. The
      # coarse step is about 18 ps, and alone it left the slices 6 to 9 ps early, which cost the
      # field merge registers 400 hold buffers (runs/spares.rst).
      set added 0
      foreach master [list $delay_master $delay_master $delay_master $delay_master $delay_master $delay_master $fine_master] {
        set gap [expr {$target - [pin_latency $pin_name]}]
        if {$gap < ($master eq $fine_master ? 3.0 : 10.0)} {
          continue
        }
        set driver_net [$iterm getNet]
        set delayed [odb::dbNet_create $block "[$inst getName]_${clock}_delay_$added"]
        $delayed setSigType CLOCK
        set buffer [odb::dbInst_create $block $master "[$inst getName]_${clock}_delay_buffer_$added"]
        $iterm disconnect
        [$buffer findITerm A] connect $driver_net
        [$buffer findITerm Y] connect $delayed
        $iterm connect $delayed
        set box [$iterm getBBox]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        estimate_parasitics -placement
        if {$master eq $fine_master && abs($target - [pin_latency $pin_name]) >= abs($gap)} {
          $iterm disconnect
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $delayed
          $iterm connect $driver_net
          estimate_parasitics -placement
          continue
        }
        $buffer setDoNotTouch 1
        incr added
      }
      puts [format "flow: %s clock pin %s: %d delay buffers, gap to the top's registers %.1f ps at SS" \
        [$inst getName] $clock $added [expr {$target - [pin_latency $pin_name]}]]
    }
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
# Clock the gates that EARLY_CLOCK_GATES names ahead of the top's registers
# Their registers take ports whose minimum delay is 0 against the mean clock arrival, and with
# the 5% derate on the whole insertion they would miss hold by tens of ps. The tree builder delays
# such a gate to balance it, so its clock pin moves up the buffer chain that feeds it until its
# registers lead the mean by EARLY_CLOCK_LEAD at SS. Buffers left without a load are removed.
proc gate_register_latency {gate} {
  set block [ord::get_db_block]
  set latencies {}
  foreach leaf [tree_leaves [[[$block findInst $gate] findITerm GCLK] getNet]] {
    foreach iterm [$leaf getITerms] {
      if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
        lappend latencies [pin_latency [string map {[ \\[ ] \\]} [$iterm getName]]]
      }
    }
  }
  expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}
}
if {[info exists ::env(EARLY_CLOCK_GATES)] && $::env(EARLY_CLOCK_GATES) ne ""} {
  set mean [register_latency core_clk]
  set target [expr {$mean - $::env(EARLY_CLOCK_LEAD)}]
  foreach gate $::env(EARLY_CLOCK_GATES) {
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
      error "cts: no clock gate $gate"
    }
    set clock_pin [$inst findITerm CLK]
    set moved 0
    while {[gate_register_latency $gate] > $target} {
      set net [$clock_pin getNet]
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
        break
      }
      set upper [[$driver findITerm A] getNet]
      $clock_pin disconnect
      $clock_pin connect $upper
      if {[llength [$net getITerms]] == 1} {
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
      }
      incr moved
      estimate_parasitics -placement
    }
    puts [format "flow: %s clock moved up %d buffers, its registers at %.1f ps against the mean %.1f ps at SS" \
      $gate $moved [gate_register_latency $gate] $mean]
  }
}

report_clock_tree 4_1_cts
report_stage 4_1_cts

# Repair the placed design against the tree: slew, setup at SS, then hold at SS and FF
run_hook POST_CTS_TCL
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_tree 4_cts
report_stage 4_cts
save_stage 4_cts
