source [file join [file dirname [info script]] spare_cells.tcl]

# compare column between the key macros' columns, above the value macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo 2.0
set west [ord::dbu_to_microns [$core xMin]]
set east [ord::dbu_to_microns [$core xMax]]
set south [ord::dbu_to_microns [$core yMin]]
set core_west $west
set core_east $east
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x_low [ord::dbu_to_microns [$box xMin]]
  set x_high [ord::dbu_to_microns [$box xMax]]
  if {[string match *value* [$inst getName]]} {
    set south [expr {max($south, [ord::dbu_to_microns [$box yMax]])}]
  } elseif {$x_low - $core_west < $core_east - $x_high} {
    set west [expr {max($west, $x_high)}]
  } else {
    set east [expr {min($east, $x_low)}]
  }
}
set box [list [expr {$west + $halo}] [expr {$south + $halo}] [expr {$east - $halo}] \
  [expr {[ord::dbu_to_microns [$core yMax]] - $halo}]]

# about 1% of the partition's cells
set count [expr {int(ceil(0.01 * [hlu_spare_logic_cells $block]))}]
hlu_place_spares $count $box compare_spare
