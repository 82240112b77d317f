# Vt swap lists of the ECO stages: one "instance master" pair a line.
# Sourced by flow/eco_hold.tcl and flow/leakage_round.tcl.

# The pairs of a list as a dict of instance name to master name; a list not
# yet written reads as empty. Lines are split on the space alone, since
# instance names hold backslashes; any other line is an error.
proc read_swap_list {file} {
  set pairs {}
  if {![file exists $file]} {
    return $pairs
  }
  set input [open $file]
  foreach line [split [read $input] \n] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^(\S+) (\S+)$} $line -> name master]} {
      error "$file: unreadable line '$line'"
    }
    dict set pairs $name $master
  }
  close $input
  return $pairs
}
