# Extraction of the routed level

# The router's own extraction gave about 17% more capacitance a net than sign-off's on the same
# layout. The block views, the hand-off and the project's checks therefore take their parasitics
# from this stage, which extracts in OpenROAD with the kit's rules and via resistances. The final
# stage's report keeps the router's extraction (6_final_router.spef).
# OpenROAD cannot read the router's database, so it reads the routed DEF with the LEFs.
set results $::env(RESULTS_DIR)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def [file join $results 6_final.def]

# Set each cut layer's resistance from the platform's RC settings, given there in kilohms
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
set cuts 0
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL" || $layer eq ""} {
      error "extract: no cut layer $via in the technology"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {!$cuts} {
  error "extract: no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}
puts "extract: $cuts cut layers given their resistance"

# Extract and write the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file join $results 6_final.spef]
puts "extract: [file join $results 6_final.spef]"
