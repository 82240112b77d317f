# Timing repair on the built tree, at SS for setup and at SS and FF for hold
#
# The SDC is read again with ::clock_tree_built set, so that clocks are
# propagated and the port budgets count from the built tree's mean arrival.
# scan_en and test_mode are left free, as in placement, so that the shift
# paths get hold repair along with the functional ones.
source $::env(PROJECT_ROOT)/flow/common.tcl

open_stage 8_cts -corners {SS FF}
estimate_parasitics -placement

slacks "before repair"
# Slew and capacitance margins: the first routed layout had 66 pins over
# the slew limit that the placement estimate put under it, and the second,
# repaired with 20% here and 25% at global routing, still had 3 pins in the
# back shifter at 333 ps against 320
repair_design -slew_margin 30 -cap_margin 10
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 10
legalize
estimate_parasitics -placement
slacks "after repair"
check_placement -verbose

global_connect
write_stage 9_repair
