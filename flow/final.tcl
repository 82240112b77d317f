# The final database and DEF that the GDS and sign-off read
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 11_eco

# Fill after routing, plain filler only. Its only metal is the M1 rails, so
# it cannot break spacing to the wires, whereas decap has M1 shapes inside.
# With 300,000 fill and decap cells placed before it, detailed routing ran
# out of memory (37 GB at a fifth of its first pass). A gap takes fill of
# its neighbours' Vt, so every flavour is offered.
set fill {}
foreach flavour {R L SL} {
  lappend fill FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill
check_placement -verbose
global_connect
write_stage 12_final
write_def $build_dir/12_final.def
