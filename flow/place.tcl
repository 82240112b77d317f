# Global placement
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 5_scan -tree 0 -free 0

buffer_ports
global_placement -density 0.62 -pad_left 1 -pad_right 1

global_connect
write_stage 6_place_global
