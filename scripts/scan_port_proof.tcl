# Scan inputs in functional mode

# The functional mode's constraints declare the setup paths from scan_in false. This proves, on
# both routed levels read flat, that every path from a scan_in bit ends at the scan input (SI) of
# a scan flop whose scan enable (SE) the mode's case analysis holds at 0, through buffers alone,
# so that no scan_in bit is captured in that mode.
set prefix scan_proof
source [file join [file dirname [info script]] flat_session.tcl]

# Cells that a scan input may pass on its way to a scan flop: buffers, delay cells and the
# inverter pairs of repair
set passing {^(BUF|HB|INV)}

set ports [get_ports {scan_in[*]}]
if {[llength $ports] == 0} {
  fail "no scan_in ports"
}

# Check each scan input's cone
set proven 0
set endpoints_seen 0
set faults {}
foreach port $ports {
  set name [get_full_name $port]
  set endpoints [get_fanout -from $port -endpoints_only -flat]
  if {[llength $endpoints] == 0} {
    lappend faults "$name reaches no endpoint"
    continue
  }
  set port_faults 0
  foreach pin $endpoints {
    incr endpoints_seen
    set pin_name [get_full_name $pin]
    if {[get_property $pin direction] ne "input" || [get_property $pin is_port]} {
      lappend faults "$name reaches $pin_name, which is no cell input"
      incr port_faults
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    if {[get_property $pin lib_pin_name] ne "SI"} {
      lappend faults "$name reaches $pin_name, which is no scan input"
      incr port_faults
      continue
    }
    set enable [get_pins -quiet $cell_name/SE]
    if {[llength $enable] != 1} {
      lappend faults "$cell_name has no scan enable"
      incr port_faults
      continue
    }
    set value [sta::pin_sim_logic_value $enable]
    if {$value ne "0"} {
      lappend faults "the scan enable of $cell_name is '$value' in $mode mode, not 0"
      incr port_faults
    }
  }

  # Only buffers may stand between the port and the scan flops
  foreach cell [get_fanout -from $port -only_cells -flat] {
    set master [get_property $cell ref_name]
    if {[get_full_name $cell] eq "" || [regexp $passing $master]} {
      continue
    }
    set reached 0
    foreach pin $endpoints {
      if {[get_full_name [get_cells -of_objects $pin]] eq [get_full_name $cell]} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend faults "$name passes [get_full_name $cell] ($master)"
      incr port_faults
    }
  }
  if {!$port_faults} {
    incr proven
    puts [format "scan_proof: %s reaches %d scan inputs, every scan enable at 0" $name [llength $endpoints]]
  }
}

# Report the result
puts "FIGURE scan_proof_${mode}_ports [llength $ports]"
puts "FIGURE scan_proof_${mode}_proven $proven"
if {[llength $faults]} {
  foreach fault [lrange $faults 0 9] {
    puts "scan_proof: $fault"
  }
  fail "[llength $faults] faults, $proven of [llength $ports] scan inputs proven in $mode mode"
}
puts "scan_proof: PASS, $proven of [llength $ports] scan inputs reach only scan inputs held out by scan_en = 0 in $mode mode ($endpoints_seen endpoints)"
