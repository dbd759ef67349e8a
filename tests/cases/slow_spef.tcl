# a partition's parasitics with every resistance and capacitance scaled, so that its paths and its clock tree
# are far slower than the layout's; flat timing and the port skew check must reject it
# usage: tclsh tests/cases/slow_spef.tcl IN.spef OUT.spef FACTOR

lassign $argv source target factor
set input [open $source]
set output [open $target w]
set scaled 0
while {[gets $input line] >= 0} {
  if {[regexp {^\*(C_UNIT|R_UNIT)\s+([0-9.eE+-]+)\s+(\S+)} $line -> key value unit]} {
    set line "*$key [expr {$value * $factor}] $unit"
    incr scaled
  }
  puts $output $line
  if {[string match {\*NAME_MAP*} $line] || [string match {\*PORTS*} $line] || [string match {\*D_NET*} $line]} {
    fcopy $input $output
    break
  }
}
close $input
close $output
if {$scaled != 2} {
  puts "slow_spef: found $scaled of the C_UNIT and R_UNIT lines in $source"
  exit 1
}
puts "slow_spef: $target has resistance and capacitance scaled by $factor"
