# partitions in one row on the core's south edge, bank 0 to the west
# all stand upright (R0), so that the lane order of their north-edge pins matches the top's pins;
# a mirror would reverse it, and a quarter turn would put their M3 and M5 pins on a side edge

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_width [ord::dbu_to_microns [[[lindex $banks 0] getMaster] getWidth]]

# the pitch that the outline was derived with: channels of at most 12 um, pins on the top's M3 and M5 tracks
set pin_grid 0.432
set bank_pitch [expr {floor(($bank_width + 12.0) / $pin_grid) * $pin_grid}]

set x $core_left
foreach bank $banks {
  place_macro -macro_name [$bank getName] -location [list $x $core_bottom] -orientation R0
  $bank setPlacementStatus FIRM
  set x [expr {$x + $bank_pitch}]
}

# report what was placed, and the channels as built
set previous_right ""
foreach bank $banks {
  set box [$bank getBBox]
  set left [ord::dbu_to_microns [$box xMin]]
  set channel [expr {$previous_right eq "" ? 0.0 : $left - $previous_right}]
  if {$channel > 12.0} {
    utl::error FLW 931 [format "channel west of %s is %.3f um" [$bank getName] $channel]
  }
  utl::report [format "partition: %s %s at %.3f %.3f, channel to the west %.3f um" [$bank getName] [$bank getOrient] \
    $left [ord::dbu_to_microns [$box yMin]] $channel]
  set previous_right [ord::dbu_to_microns [$box xMax]]
}
