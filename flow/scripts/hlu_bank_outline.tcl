# the stage's timing repair keeps to the flow's cell list
set_dont_use $::env(DONT_USE_CELLS)

# partition outline from the synthesized area
set block [ord::get_db_block]
set db [ord::get_db]

# cell and macro area, each flop counted as its scan twin
set cell_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
    continue
  }
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set area [expr {[ord::dbu_to_microns [$twin getWidth]] * [ord::dbu_to_microns [$twin getHeight]]}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core at the starting utilization
set utilization 0.46
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# eight partitions in a row under a 120 um band, 12 um channels, die at 2.5:1
set banks 8
set channel 12.0
set band 120.0
set die_aspect 2.5
set margin 1.08

# solve banks * (core_area / height + 2 * margin) + (banks - 1) * channel = die_aspect * (height + 2 * margin + band)
set linear [expr {$banks * 2 * $margin + ($banks - 1) * $channel - $die_aspect * (2 * $margin + $band)}]
set core_height [expr {($linear + sqrt($linear * $linear + 4 * $die_aspect * $banks * $core_area)) / (2 * $die_aspect)}]
set core_width [expr {$core_area / $core_height}]

# two key macros stacked in each side column, the value macro between them
set macro_master [lindex [lsort -unique [lmap inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  $inst getMaster
}]] 0]
set macro_width [ord::dbu_to_microns [$macro_master getWidth]]
set macro_height [ord::dbu_to_microns [$macro_master getHeight]]
set core_height [expr {max($core_height, 2 * $macro_height + 20.0)}]
set core_width [expr {max($core_width, 3 * $macro_width + 40.0)}]

# snap to the site and to pairs of rows
set site_width 0.054
set row_height 0.27
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_height / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set chip_width [expr {$banks * $die_width + ($banks - 1) * $channel}]
set chip_height [expr {$die_height + $band}]
utl::report [format "outline: cells %.1f um2 with scan flops, %d macros %.1f um2, core %.1f um2 at %.1f%%" \
  $cell_area $macro_count $macro_area [expr {$core_width * $core_height}] \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::report [format "outline: core %.3f x %.3f um, die %.3f x %.3f um, chip %.1f x %.1f um (%.2f:1)" \
  $core_width $core_height $die_width $die_height $chip_width $chip_height [expr {$chip_width / $chip_height}]]
