# key macros in two side columns with their pin edges facing the compare column
# the value macro upright at the south end of the compare column, pins facing the west gap
# no macro is turned by a quarter, since its M4 pins and supply stripes are reachable only from the side

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set site_width 0.054
set row_height 0.27

set key_macros {}
set value_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *value* [$inst getName]]} {
    lappend value_macros $inst
  } else {
    lappend key_macros $inst
  }
}
set key_macros [lmap name [lsort -dictionary [lmap macro $key_macros {$macro getName}]] {$block findInst $name}]
if {[llength $key_macros] != 4 || [llength $value_macros] != 1} {
  utl::error FLW 902 "expected four key macros and one value macro, found [llength $key_macros] and [llength $value_macros]"
}

set master [[lindex $key_macros 0] getMaster]
set macro_width [ord::dbu_to_microns [$master getWidth]]
set macro_height [ord::dbu_to_microns [$master getHeight]]

# macro origins on the site and row grid of the core
proc hlu_snap {value origin step} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}
set west_x $core_left
set east_x [hlu_snap [expr {$core_right - $macro_width - $site_width / 2}] $core_left $site_width]
set center_x [hlu_snap [expr {($core_left + $core_right - $macro_width) / 2}] $core_left $site_width]
set south_y $core_bottom
set north_y [expr {$core_bottom + ceil($macro_height / $row_height) * $row_height}]

# ways 0 and 1 west, 2 and 3 east, lower way to the north
set places [list \
  [list $west_x $north_y MY] \
  [list $west_x $south_y MY] \
  [list $east_x $north_y R0] \
  [list $east_x $south_y R0]]
foreach macro $key_macros place $places {
  lassign $place x y orientation
  place_macro -macro_name [$macro getName] -location [list $x $y] -orientation $orientation
}
place_macro -macro_name [[lindex $value_macros 0] getName] -location [list $center_x $south_y] -orientation R0

foreach macro [concat $key_macros $value_macros] {
  $macro setPlacementStatus FIRM
  set box [$macro getBBox]
  utl::report [format "macro: %s %s at %.3f %.3f" [$macro getName] [$macro getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
