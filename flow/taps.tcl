# Tap cells

source [file join [file dirname [info script]] setup.tcl]
load_stage 2_1_floorplan

# Cut the rows at the macros and the keep-out, then tap them
tapcell -distance $::env(TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

save_stage 2_2_taps
