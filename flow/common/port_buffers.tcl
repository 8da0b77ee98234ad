# Port buffers

# Every port that switches gets a buffer of its own: an input that meets logic straight away
# (a clock gate enable, say) gets one ahead of all its loads, an output one behind its driver.
# Clock ports are left to the tree. The buffers are kept from later repairs, which would take
# out a buffer that gains no time.
set block [ord::get_db_block]
# Strong buffers: the reset and the flip request have little time left behind their input
# ports, and a block's outputs drive the next level's wires
set input_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set output_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

proc is_buffer {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$port getName] in $clock_ports} {
    continue
  }
  set skipped 0
  foreach pattern [expr {[info exists port_buffer_skip] ? $port_buffer_skip : {}}] {
    if {[string match $pattern [$port getName]]} {
      set skipped 1
    }
  }
  if {$skipped} {
    continue
  }
  set direction [$port getIoType]
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {$direction eq "INPUT"} {
    if {![llength $loads] || [lsearch -exact [lmap iterm $loads {is_buffer [$iterm getInst]}] 0] < 0} {
      continue
    }
    set moved $loads
  } elseif {$direction eq "OUTPUT"} {
    if {![llength $drivers] || ([llength $drivers] == 1 && ![llength $loads] && [is_buffer [[lindex $drivers 0] getInst]])} {
      continue
    }
    set moved [concat $drivers $loads]
  } else {
    continue
  }

  # Put the buffer between the port and the cells on its net
  set label [string map {[ _ ] _} [$port getName]]
  set inner [odb::dbNet_create $block "${label}_port_net"]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block [expr {$direction eq "INPUT" ? $input_master : $output_master}] "${label}_port_buffer"]
  if {$direction eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "flow: $added port buffers added"
