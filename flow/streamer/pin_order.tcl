# Streamer pin order

# Field stream: slice, lane, bit, west to east; one list for each slice
proc field_pins {slice} {
  set pins {}
  for {set lane 0} {$lane < 16} {incr lane} {
    for {set bit 0} {$bit < 20} {incr bit} {
      lappend pins "field_data\[[expr {(16 * $slice + $lane) * 20 + $bit}]\]"
    }
  }
  return $pins
}

# North centre: flip request, then the stream's valid and tag
proc north_centre_pins {} {
  concat flip_valid flip_ready [bus_bits flip_index 9] flip_dir field_valid [bus_bits field_tag 3]
}

# South centre: load stream, clocks and resets in the middle, AHB-Lite, then test and the top's
# own scan chains
proc south_centre_pins {} {
  concat \
    [bus_bits load_tdata 128] load_tvalid load_tready load_tlast \
    core_clk core_rst_n fabric_clk fabric_rst_n \
    ahb_hsel [bus_bits ahb_haddr 12] [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
    [bus_bits ahb_hwdata 32] ahb_hready ahb_hreadyout ahb_hresp [bus_bits ahb_hrdata 32] \
    scan_en scan_mode [lrange [bus_bits scan_in 28] 24 27] [lrange [bus_bits scan_out 28] 24 27]
}

# Scan chains of one slice, which pass through the top: bits 6k+5 to 6k
proc slice_scan_pins {slice} {
  set pins {}
  foreach name {scan_in scan_out} {
    for {set bit 0} {$bit < 6} {incr bit} {
      lappend pins "$name\[[expr {6 * $slice + $bit}]\]"
    }
  }
  return $pins
}
