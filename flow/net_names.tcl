# Net names apart from instance names (NAMES_IN, NAMES_OUT).
#
# Verilog keeps a module's nets and instances in one name space, while the
# database keeps them apart, so a net named like an instance makes the
# written netlist unreadable ("has already been declared in this scope").
# The tree stage names its nets apart from its cells, and this stage keeps
# any other edit from bringing such a clash into the netlist. Each net named
# like an instance gets the suffix _net; a port's net is never renamed, and
# one that collides stops the stage. Only names change: the cells, pins and
# wires stay as they are.
source $::env(PROJECT_ROOT)/flow/common.tcl

read_stage $::env(NAMES_IN)
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0} {
    error "port net $name has the name of an instance"
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net $name: the name $new is taken"
  }
  if {![$net rename $new]} {
    error "net $name could not be renamed to $new"
  }
  incr renamed
}
puts "net_names: $renamed nets renamed apart from instances of the same name"
write_stage $::env(NAMES_OUT)
