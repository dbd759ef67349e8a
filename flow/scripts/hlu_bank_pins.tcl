# signal pins on the north edge, west to east in the order of the pin table

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_top [ord::dbu_to_microns [$die yMax]]

# pin table rows: port, first bit, last bit
set pins {}
set table [open $::env(HLU_BANK_PIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] port first last
  if {$first eq ""} {
    lappend pins $port
    continue
  }
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    lappend pins "$port\[$bit\]"
  }
}
close $table

# every signal port exactly once
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  lappend ports [$bterm getName]
}
if {[lsort $ports] ne [lsort $pins] || [llength [lsort -unique $pins]] != [llength $pins]} {
  utl::error FLW 901 "pin table and ports differ: [llength $pins] pins for [llength $ports] ports"
}

# alternate M3 and M5 slots, spread evenly, each on its own layer's track
set tracks {M3 {0.009 0.036} M5 {0.012 0.048}}
set corner 1.0
set depth 0.2
set slot [expr {($die_right - $die_left - 2 * $corner) / [llength $pins]}]
set taken {M3 -1.0 M5 -1.0}
set index 0
foreach pin $pins {
  set layer [expr {$index % 2 ? "M5" : "M3"}]
  lassign [dict get $tracks $layer] offset pitch
  set target [expr {$die_left + $corner + ($index + 0.5) * $slot}]
  set track [expr {round(($target - $offset) / $pitch)}]
  while {$offset + $track * $pitch < [dict get $taken $layer] + 2 * $pitch} {
    incr track
  }
  set x [expr {$offset + $track * $pitch}]
  dict set taken $layer $x
  set width [expr {$layer eq "M3" ? 0.018 : 0.024}]
  place_pin -pin_name $pin -layer $layer -location [list $x $die_top] -pin_size [list $width $depth] -force_to_die_boundary
  incr index
}
utl::report [format "pins: %d on the north edge, %.3f um apart" [llength $pins] $slot]
