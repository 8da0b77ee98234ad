# Scan chain stitching

# Chains follow the clock gates and the placement. The flops of one clock are taken gate by
# gate, west to east, and each gate's flops are walked north in bands on their west half and
# south on their east half. That sequence is cut into the clock's chains. A chain so crosses
# from one gated branch to another only a few times, because branches differ in latency by tens
# of picoseconds and every crossing would need hold buffers. SDFH has only QN, so every flop of
# a chain inverts the shifted bit.
set block [ord::get_db_block]
set tech_db [ord::get_db]
set band_height [ord::microns_to_dbu 5.4]
set max_chain_length 1000
set chain_file [file join $::env(RESULTS_DIR) scan_chains.txt]
set buffer_master [$tech_db findMaster BUFx2_ASAP7_75t_R]

# Clock port and first clock gate behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  set gate ""
  for {set depth 0} {$depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] $gate]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Walk a strip of flops: north in bands on its west half, south on its east half
proc walk_strip {flops band_height} {
  set flops [lsort -integer -index 1 $flops]
  set half [expr {[llength $flops] / 2}]
  set order {}
  foreach side {west east} part [list [lrange $flops 0 [expr {$half - 1}]] [lrange $flops $half end]] {
    set bands [dict create]
    foreach flop $part {
      dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
    }
    set band_keys [lsort -integer [dict keys $bands]]
    if {$side eq "east"} {
      set band_keys [lreverse $band_keys]
    }
    set eastward [expr {$side eq "west"}]
    foreach key $band_keys {
      set row [lsort -integer -index 1 [dict get $bands $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend order {*}$row
      set eastward [expr {!$eastward}]
    }
  }
  return $order
}

# Collect the scan flops by clock
set by_clock [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  if {$clock eq ""} {
    error "scan: no clock port found for [$inst getName]"
  }
  # Spare flops are walked as a strip of their own, so that the chain passes over the die once to
  # visit them rather than from every band of the other ungated flops
  if {[string match spare_* [$inst getName]]} {
    set gate spares
  }
  set box [$inst getBBox]
  dict lappend by_clock $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $gate]
}
set wanted [dict keys $::env(SCAN_CHAINS)]
foreach clock [dict keys $by_clock] {
  if {$clock ni $wanted} {
    error "scan: [llength [dict get $by_clock $clock]] scan flops on $clock, which has no chains"
  }
}

set out [open $chain_file w]
# Remove a net that nothing reads, with its tie or buffer driver, back along the chain
proc remove_dead_drivers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 0} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match TIE* $master] && ![string match BUF* $master]} {
      return
    }
    set input NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

puts $out "# scan chains of $::env(DESIGN_NAME): chain, clock, scan_in port, scan_out port, flops; then each flop from scan_in to scan_out"
puts $out "# every flop is SDFH, whose QN output inverts the shifted bit; the scan_out buffer does not invert"

dict for {clock ports} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    error "scan: no scan flops on $clock"
  }
  # Walk gate by gate, the gates in the order of their flops' mean x
  set by_gate [dict create]
  foreach flop [dict get $by_clock $clock] {
    dict lappend by_gate [lindex $flop 3] $flop
  }
  set gates {}
  dict for {gate members} $by_gate {
    set sum 0
    foreach flop $members {
      incr sum [lindex $flop 1]
    }
    lappend gates [list $gate [expr {$sum / [llength $members]}]]
  }
  set flops {}
  foreach gate [lsort -integer -index 1 $gates] {
    lappend flops {*}[walk_strip [dict get $by_gate [lindex $gate 0]] $band_height]
  }
  set count [llength $flops]
  set chains [llength $ports]
  set per_chain [expr {($count + $chains - 1) / $chains}]
  if {$per_chain > $max_chain_length} {
    error "scan: $count flops on $clock need chains of $per_chain, over $max_chain_length"
  }
  set ports [lsort -integer $ports]
  foreach port $ports {
    set position [lsearch -exact $ports $port]
    set order [lrange $flops [expr {$position * $per_chain}] [expr {($position + 1) * $per_chain - 1}]]

    # Keep a synchroniser's first stage and a spare flop off the end of the chain
    for {set last [expr {[llength $order] - 1}]} {$last > 0} {incr last -1} {
      set name [[lindex $order $last 0] getName]
      if {![string match *first_stage* $name] && ![string match *stages\\\[0\\\]* $name] &&
          ![string match spare_* $name]} {
        break
      }
    }
    if {$last != [llength $order] - 1} {
      set moved [lindex $order $last]
      set order [concat [lreplace $order $last $last] [list $moved]]
    }

    # Scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$port\]"]
    set scan_out [$block findBTerm "scan_out\[$port\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: no port scan_in\[$port\] or scan_out\[$port\]"
    }
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$port\]"]
      $scan_in connect $previous
    }

    # Each flop's output to the next one's scan input
    puts $out "chain $port $clock scan_in\[$port\] scan_out\[$port\] [llength $order]"
    set index 0
    foreach flop $order {
      set inst [lindex $flop 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${port}_[incr index]"]
        $output connect $previous
      }
      puts $out "  [string map {\\ {}} [$inst getName]]"
    }

    # Last flop to the scan output port through a buffer; the tie cell of the RTL goes, with
    # the buffers that synthesis put behind it
    set old_net [$scan_out getNet]
    $scan_out disconnect
    remove_dead_drivers $old_net
    set out_net [odb::dbNet_create $block "scan_out_net_$port"]
    $scan_out connect $out_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    # The buffer stands at the port, so that the port sees a sharp edge and the long wire from
    # the last flop is left to repair
    set port_box [$scan_out getBBox]
    $buffer setLocation [$port_box xMin] [$port_box yMin]
    $buffer setPlacementStatus PLACED
    puts "scan: chain $port on $clock, [llength $order] flops, ends at [[lindex $order end 0] getName]"
  }
}
close $out
global_connect
puts "scan: chains written to $chain_file"
