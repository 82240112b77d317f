# Scan flops: every DFFHQN but the synchronizers becomes an SDFH of the same
# drive and Vt, with SE on scan_en. The chains are stitched after global
# placement.
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage 4_pdn
set block [ord::get_db_block]
set db [ord::get_db]

set synchronizers [split [string trim [read [open $build_dir/synchronizer_flops.txt]]] \n]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
  if {$name in $synchronizers} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # SDFH has more pins than DFFHQN, so the flop is made anew under its name
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "$swapped flops swapped to SDFH, [llength $synchronizers] synchronizer flops kept"

write_stage 5_scan
