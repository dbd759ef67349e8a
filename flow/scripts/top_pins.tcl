# signal pins from the pin table: north pins by fractions of the die width from the west,
# west pins by fractions of the band height from its south side

set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]

# the band starts above the partitions, which stand on the core's south edge
set bank_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set bank_height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
    break
  }
}
set band_bottom [expr {$core_bottom + ceil($bank_height / 0.27) * 0.27}]

# table rows: edge, span start and end, port, first and last bit
set spans [dict create]
set pins {}
set table [open $::env(HLU_PIN_TABLE)]
gets $table
while {[gets $table line] >= 0} {
  lassign [split $line ,] edge start end port first last
  set span [list $edge $start $end]
  if {$first eq ""} {
    dict lappend spans $span $port
    lappend pins $port
    continue
  }
  set step [expr {$last >= $first ? 1 : -1}]
  for {set bit $first} {$bit != $last + $step} {incr bit $step} {
    dict lappend spans $span "$port\[$bit\]"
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
  utl::error FLW 921 "pin table and ports differ: [llength $pins] pins for [llength $ports] ports"
}

# layers alternate within a span, each pin on a track of its own layer: vertical layers on the north edge,
# horizontal ones on the west edge
set tracks {M3 {0.009 0.036 0.018} M5 {0.012 0.048 0.024} M4 {0.012 0.048 0.024} M6 {0.016 0.064 0.032}}
set depth 0.2
set taken [dict create M3 -1.0 M5 -1.0 M4 -1.0 M6 -1.0]
dict for {span names} $spans {
  lassign $span edge start end
  if {$edge eq "north"} {
    set layers {M3 M5}
    set low [expr {$die_left + $start * ($die_right - $die_left)}]
    set high [expr {$die_left + $end * ($die_right - $die_left)}]
  } else {
    set layers {M4 M6}
    set low [expr {$band_bottom + $start * ($die_top - $band_bottom)}]
    set high [expr {$band_bottom + $end * ($die_top - $band_bottom)}]
  }
  set slot [expr {($high - $low) / [llength $names]}]
  set index 0
  foreach pin $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [dict get $tracks $layer] offset pitch width
    set target [expr {$low + ($index + 0.5) * $slot}]
    set track [expr {round(($target - $offset) / $pitch)}]
    while {$offset + $track * $pitch < [dict get $taken $layer] + 2 * $pitch} {
      incr track
    }
    set position [expr {$offset + $track * $pitch}]
    if {$position > $high} {
      utl::error FLW 922 "span $span holds too many pins for its tracks"
    }
    dict set taken $layer $position
    if {$edge eq "north"} {
      place_pin -pin_name $pin -layer $layer -location [list $position $die_top] -pin_size [list $width $depth] -force_to_die_boundary
    } else {
      place_pin -pin_name $pin -layer $layer -location [list $die_left $position] -pin_size [list $depth $width] -force_to_die_boundary
    }
    incr index
  }
  utl::report [format "pins: %d on the %s edge from %.2f to %.2f um, %.3f um apart" [llength $names] $edge $low $high $slot]
}
