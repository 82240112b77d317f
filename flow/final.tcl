# The final database and DEF that the GDS and sign-off read
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 11_eco

# The tree's non-default wires. The tree stage gives its nets 0.064 um on M6
# and M7 at 0.064 um spacing, and the kit's deck forbids a width that is an
# even multiple of the 0.032 um minimum (M6.W.3, M7.W.3: 54 markers on the
# fifth layout). The routed wires are widened here to 0.096 um, three times
# the minimum, inside the room that the spacing kept: 0.048 um stays on each
# side, over the deck's 0.032 um and 0.040 um minimum spacings. The rule's
# spacing becomes 0.048 um to match. Only the rule changes, so no wire
# moves; sign-off's DRC judges the result.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "the tree's non-default rule clock_trunk is missing"
}
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq $rule} {
    incr trunk_nets
  }
}
foreach layer {M6 M7} {
  set layer_rule [$rule getLayerRule [$tech findLayer $layer]]
  if {[$layer_rule getWidth] != 64 || [$layer_rule getSpacing] != 64} {
    error "clock_trunk on $layer: width [$layer_rule getWidth] nm and spacing [$layer_rule getSpacing] nm, where 64 and 64 were expected"
  }
  $layer_rule setWidth 96
  $layer_rule setSpacing 48
  puts "clock_trunk $layer: width 64 -> 96 nm, spacing 64 -> 48 nm, on $trunk_nets nets"
}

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
