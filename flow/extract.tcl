# Parasitics of a routed stage for our own timing and figures. extract_parasitics
# drops the router's patches from the database, so this session writes only SPEF.
source $::env(PROJECT_ROOT)/flow/common.tcl

set stage $::env(STAGE)
read_stage $stage
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef.tmp
file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
