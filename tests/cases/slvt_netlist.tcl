# a netlist with every third LVT cell swapped for its SLVT twin, a third of the cells against the limit of 25%;
# the SLVT share check must reject it
# usage: tclsh tests/cases/slvt_netlist.tcl IN.v OUT.v

lassign $argv source target
set input [open $source]
set output [open $target w]
set lvt 0
set swapped 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\s*)([A-Za-z0-9_]+_ASAP7_75t_)L(\s.*)$} $line -> indent stem rest] && ![string match TAPCELL* $stem]} {
    incr lvt
    if {$lvt % 3 == 0} {
      set line "$indent${stem}SL$rest"
      incr swapped
    }
  }
  puts $output $line
}
close $input
close $output
if {$swapped == 0} {
  puts "slvt_netlist: no LVT cell found in $source"
  exit 1
}
puts "slvt_netlist: $swapped of $lvt LVT cells swapped to SLVT in $target"
