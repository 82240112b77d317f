# Hold repair in one mode at one corner, on the repaired tree, ahead of
# global routing: MODE (func or shift), CORNER (SS or FF), HOLD_IN, HOLD_OUT
#
# The port budgets count from the mean clock arrival at the registers, which
# the SDC reads from the timer when it is read. With SS and FF loaded in one
# session, as in repair on the tree, the inputs' hold at FF was timed against
# another corner's mean: after that repair, FF alone read rst_n and sym_q into
# their first flops at -13.4 ps, where the session had read them as met, and
# the first full sign-off run missed rst_n in shift mode by 40.2 ps at SS.
# Sign-off times one corner at a time, so this does too, in each mode. Shift
# mode also times rst_n as an input that the tester holds, into the reset
# synchronizer's first flop, which functional mode leaves without a hold
# check. Setup is repaired again at global routing, with both corners.
source $::env(PROJECT_ROOT)/flow/common.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
open_stage $::env(HOLD_IN) -corners $corner -mode $mode
tighten_input_hold $mode 20
estimate_parasitics -placement

slacks "$mode $corner, before hold repair"
repair_timing -hold -hold_margin 10 -max_buffer_percent 2
legalize
estimate_parasitics -placement
slacks "$mode $corner, after hold repair"
check_placement -verbose

global_connect
write_stage $::env(HOLD_OUT)
