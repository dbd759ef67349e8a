source [file join [file dirname [info script]] spare_cells.tcl]

# about 1% of the top's own cells on the final layout, in the lookup core's placement region
set block [ord::get_db_block]
set region [$block findRegion lookup_core]
if {$region eq "NULL"} {
  utl::error FLW 981 "spares: no lookup_core region"
}
set core_box [lindex [$region getBoundaries] 0]
set box [lmap value [list [$core_box xMin] [$core_box yMin] [$core_box xMax] [$core_box yMax]] {
  ord::dbu_to_microns $value
}]
set margin 4.0
set box [list [expr {[lindex $box 0] + $margin}] [expr {[lindex $box 1] + $margin}] \
  [expr {[lindex $box 2] - $margin}] [expr {[lindex $box 3] - $margin}]]
# placement repair, feed repeaters and the tree raise the count by about 40% after this step
set count [expr {int(ceil(0.014 * [hlu_spare_logic_cells $block]))}]
# the clusters start on a grid and move with the region's cells, since the global placer diverged (GPL-0304)
# with fixed cells and blockages inside a region
set group [$block findGroup lookup_core]
foreach inst [hlu_place_spares $count $box lookup_spare 0] {
  $group addInst $inst
}
