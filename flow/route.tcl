# Fill and detailed routing on M1 to M7
#
# Decap and filler cells go in before detailed routing, so that the router
# sees them; placed after it, decap can break spacing to the wires.
source $::env(PROJECT_ROOT)/flow/common.tcl
source $::env(PROJECT_ROOT)/flow/settings.tcl

read_stage 10_grt
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Decap first, then plain fill. A gap takes fill of its neighbours' Vt, so
# every flavour is offered.
set fill {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
check_placement -verbose
global_connect

set report_dir $build_dir/reports
file mkdir $report_dir
detailed_route -output_drc $report_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1

# The kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $report_dir/route_antennas.txt
if {![design_is_routed]} {
  error "unrouted nets remain"
}
write_stage 11_route
