# Tap cell stage

source flow/common/setup.tcl
load_stage 2_1_floorplan
run_hook PRE_TAPCELL_TCL

# Cut rows around the macros and place taps and end caps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

run_hook POST_TAPCELL_TCL
save_stage 2_2_tapcell
