# Slice floorplan and scan targets

# Outline and utilization
# The outline is about 131 x 214 um, sized for 52% utilization of the core by the banks and
# the cells. Repair and scan add cells after synthesis, so the placed level may sit a little
# above that figure.
set target(outline_um) {131.0 214.0}
set target(outline_tolerance_um) 1.5
set target(utilization_pct) 52.0
set target(utilization_range_pct) {50.0 55.0}

# Banks
# Four columns of two banks. The west columns hold the even banks, mirrored so that their pins
# face east, and the east columns hold the odd banks with their pins facing west.
set target(bank_master) fakeram_256x128
set target(bank_count) 8
set target(bank_columns) 4
set target(even_bank) {orientation MY facing east side west}
set target(odd_bank) {orientation R0 facing west side east}

# Keep-outs
# The gaps behind the two inner columns carry routing only, under hard placement blockages.
# No cell may stand closer to a macro than 1.08 um, the halo of the macro supply grids.
set target(inner_gap_blockage) hard
set target(macro_halo_um) {1.08 1.08}

# Pins
set target(pins_north) {out_*}
set target(pins_south) {cmd_* wr_* core_clk core_rst_n scan_*}

# Routing layers
set target(max_signal_layer) M6
# Supply straps stand on each of these layers and on none above the last.
set target(supply_layers) {M6}
set target(supply_pin_layer) M6

# Scan
set target(scan_chain_max) 1000
set target(scan_clocks) {core_clk}
set target(flop_cells) {DFF* SDF* ASYNC_DFF*}
set target(scan_cells) {SDF*}
set target(reset_synchronizers) {}
set target(synchronizer_first_stages) {*first_stage* *stages\[0\]*}
# Chains are stitched after global placement, in the flow's stage 3.
set target(stitch_stage) 3
