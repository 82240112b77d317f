# The final database and DEF that the GDS and sign-off read
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 11_route
global_connect
write_stage 12_final
write_def $build_dir/12_final.def
