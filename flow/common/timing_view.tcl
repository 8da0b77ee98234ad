# Block timing view of one corner

# One corner a session: with several loaded, every view would get the slow corner's clock to
# output. The constraints are read without the driving cell, which the view would otherwise
# count into every arc.
set corner $::env(VIEW_CORNER)
set ::corners [list $corner]
set ::env(SDC_NO_DRIVING_CELL) 1
# Read the views' constraints, with scan_en free, so that the view keeps the scan arcs for shift
set ::view_constraints 1
source flow/common/setup.tcl
load_stage 6_final
read_spef [file join $results 6_final.spef]

# Write the view
set view [file join $results ${design}_$corner.lib]
write_timing_model -library_name ${design}_$corner $view
report_clock_tree 6_final_$corner

# Record the registers' mean clock latency behind the clock port, which the top balances against
set latency_file [file join $results ${design}_$corner.latency]
set out [open $latency_file w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out [format "%s %.2f" $name [mean_clock_arrival $name]]
}
close $out
puts "abstract: $view, $latency_file"
