# Power grid stage

source flow/common/setup.tcl
load_stage 2_2_tapcell
run_hook PRE_PDN_TCL

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Grids of this level
source [file join $level_dir pdn.tcl]
pdngen

run_hook POST_PDN_TCL
save_stage 2_3_pdn
