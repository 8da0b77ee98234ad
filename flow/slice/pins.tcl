# Slice pins

set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set centre [expr {$die_width / 2}]

# North edge: field outputs in lane and bit order, valid and tag in the middle
set out_bits [bus_bits out_data 320]
set north [concat [lrange $out_bits 0 159] out_valid [bus_bits out_tag 3] [lrange $out_bits 160 end]]
place_pin_row $north M5 north 2.0 [expr {$die_width - 2.0}]

# South edge, under the reader column: write data on both sides, command, clock, reset,
# status and test pins in the middle with the clock at the centre
set wr_bits [bus_bits wr_data 128]
set south [concat \
  [lrange $wr_bits 0 63] \
  [bus_bits wr_addr 11] wr_valid \
  [bus_bits cmd_start 15] cmd_valid cmd_dir cmd_init cmd_clear \
  core_rst_n core_clk busy format_error \
  scan_en scan_mode [bus_bits scan_in 6] [bus_bits scan_out 6] \
  [lrange $wr_bits 64 end]]
place_pin_row $south M5 south [expr {$centre - 20.0}] [expr {$centre + 20.0}]
