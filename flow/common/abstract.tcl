# Block views

# The timing view is written from the constraints without the driving cell, which the view
# would otherwise count into every arc.
set ::env(SDC_NO_DRIVING_CELL) 1
source flow/common/setup.tcl
load_stage 3_place
estimate_parasitics -placement

# Write the abstract and the slow-corner timing view
write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
write_timing_model -library_name ${design}_ss [file join $results ${design}_ss.lib]
puts "abstract: [file join $results $design.lef], [file join $results ${design}_ss.lib]"
