# a copy of a placed database whose first scan chain is cut at its middle flop, whose scan input is left open
# usage: openroad -no_init -exit tests/cases/scan_cut_chain.tcl  with ODB and OUT in the environment

read_db $::env(ODB)
set block [ord::get_db_block]

set flops {}
set net [[$block findBTerm [lindex [lsort [lmap bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  $bterm getName
}]] 0]] getNet]
while {$net ne "NULL"} {
  set next ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set next [$iterm getInst]
    }
  }
  if {$next eq "" || [lsearch -exact $flops $next] >= 0} break
  lappend flops $next
  set net [[$next findITerm QN] getNet]
}
if {[llength $flops] < 3} {
  utl::error FLW 990 "only [llength $flops] flops traced from the first scan input"
}

set victim [lindex $flops [expr {[llength $flops] / 2}]]
[$victim findITerm SI] disconnect
utl::report "scan chain cut at [$victim getName], flop [expr {[llength $flops] / 2 + 1}] of [llength $flops] traced"
write_db $::env(OUT)
