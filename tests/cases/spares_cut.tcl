# a copy of a placed database that keeps a third of its spare cells, one of them with an input left open
# usage: openroad -no_init -exit tests/cases/spares_cut.tcl  with ODB and OUT in the environment

read_db $::env(ODB)
set block [ord::get_db_block]

set spares [lmap inst [$block getInsts] {
  if {![string match *_spare_* [$inst getName]] || [string match TIE* [[$inst getMaster] getName]]} continue
  set inst
}]
if {[llength $spares] < 3} {
  utl::error FLW 991 "only [llength $spares] spare cells in the database"
}

foreach net [$block getNets] {
  if {[string match *_spare_*_tie_lo [$net getName]]} {
    $net setDoNotTouch 0
  }
}

set removed 0
foreach inst $spares {
  if {$removed < 2 * [llength $spares] / 3} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  } else {
    set kept $inst
  }
}
$kept setDoNotTouch 0
foreach iterm [$kept getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    break
  }
}
utl::report "spares: $removed of [llength $spares] removed, [$kept getName] left with an open input"
write_db $::env(OUT)
