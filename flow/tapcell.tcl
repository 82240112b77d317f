# Well taps and end caps; rows are cut around the macros and their halos
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 2_floorplan

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

write_stage 3_tapcell
