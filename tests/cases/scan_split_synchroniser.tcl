# a copy of the top's placed database in which one synchroniser's two stages trade places in their chain,
# so that the first stage is followed by an unrelated flop
# usage: openroad -no_init -exit tests/cases/scan_split_synchroniser.tcl  with ODB and OUT in the environment

read_db $::env(ODB)
set block [ord::get_db_block]

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  return ""
}

# a first stage whose second stage and next flop hang directly on the scan nets
set done 0
foreach first [$block getInsts] {
  if {![string match *first_q* [$first getName]] || [$first findITerm SI] eq "NULL"} continue
  set before [[$first findITerm SI] getNet]
  set second_input [scan_load [[$first findITerm QN] getNet]]
  if {$before eq "NULL" || $second_input eq ""} continue
  set second [$second_input getInst]
  set next_input [scan_load [[$second findITerm QN] getNet]]
  if {$next_input eq ""} continue

  set first_output [[$first findITerm QN] getNet]
  set second_output [[$second findITerm QN] getNet]
  $second_input disconnect
  $second_input connect $before
  [$first findITerm SI] disconnect
  [$first findITerm SI] connect $second_output
  $next_input disconnect
  $next_input connect $first_output
  utl::report "[$second getName] now ahead of [$first getName], which feeds [[$next_input getInst] getName]"
  set done 1
  break
}
if {!$done} {
  utl::error FLW 991 "no synchroniser with both stages directly on its chain"
}
write_db $::env(OUT)
