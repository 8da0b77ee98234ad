# Streamer floorplan and scan targets

# Outline
# A rectangle of about 2.5:1, about 610 x 244 um.
set target(outline_um) {610.0 244.0}
set target(outline_tolerance_um) 3.0
set target(aspect_ratio) 2.5
set target(aspect_tolerance) 0.05

# Slices
# Four slices in a row, west to east slice 0 to 3, unrotated so that their field pins stay in
# lane order under the top's field pins. Plain channels of at most 12 um lie between slices 0
# and 1 and between 2 and 3. The centre column between slices 1 and 2 is about 50 um and holds
# the pointer macros. The south strip is about 14 um and the north strip about 16 um.
set target(slice_master) slice
set target(slice_count) 4
set target(slice_orientation) R0
set target(channel_max_um) 12.0
set target(channels) {{0 1} {2 3}}
set target(centre_column) {1 2}
set target(centre_column_um) {45.0 55.0}
set target(south_strip_um) {12.0 16.0}
set target(north_strip_um) {14.0 18.0}
set target(pointer_master) fakeram_256x64
set target(pointer_count) 2

# Keep-outs
# No cell may stand closer to a macro than 1.08 um, the halo of the macro supply grids.
set target(macro_halo_um) {1.08 1.08}

# Pins
# Field pins stand in slice, lane and bit order west to east, each slice's above it.
set target(pins_north) {field_* flip_*}
set target(pins_south) {load_* ahb_* core_clk fabric_clk core_rst_n fabric_rst_n scan_*}
set target(field_bus) field_data
set target(field_bits_per_slice) 320

# Routing layers
# Signals use M7 at most, and M8 and M9 carry power only.
set target(max_signal_layer) M7
# Supply straps stand on each of these layers and on none above the last.
set target(supply_layers) {M8 M9}
set target(supply_pin_layer) M9

# Scan
set target(scan_chain_max) 1000
set target(scan_clocks) {core_clk fabric_clk}
set target(flop_cells) {DFF* SDF* ASYNC_DFF*}
set target(scan_cells) {SDF*}
set target(reset_synchronizers) {u_core_reset_sync.stages*}
set target(synchronizer_first_stages) {*first_stage* *stages\[0\]*}
# Chains are stitched after global placement, in the flow's stage 3.
set target(stitch_stage) 3
