# Block abstract

set ::view_constraints 1
source flow/common/setup.tcl
load_stage 6_final

# Write the abstract from the routed block
write_abstract_lef -bloat_occupied_layers [file join $results $design.lef]
puts "abstract: [file join $results $design.lef]"
