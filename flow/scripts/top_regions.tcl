# placement regions: each pair feed in a strip over its two partitions, the lookup core at the band's
# centre, each lane front end under its lane's pins; the placer keeps other cells out of them, repair
# buffers aside, and the result path settles around the lookup core by its connections

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [ord::dbu_to_microns [$die dx]]
set core_top [ord::dbu_to_microns [$core yMax]]

# the band starts above the partitions
set band_bottom 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set band_bottom [expr {max($band_bottom, [ord::dbu_to_microns [[$inst getBBox] yMax]])}]
  }
}
set band [expr {$core_top - $band_bottom}]

# lane front ends take the north 30% of the band
set lane_depth [expr {0.30 * $band}]

proc hlu_members {pattern} {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 951 "no instance matches $pattern"
  }
  return $members
}

# regions on the site and row grid of the core
proc hlu_region {name x_low y_low x_high y_high members} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [ord::microns_to_dbu 0.054]
  set row [ord::microns_to_dbu 0.27]
  set box {}
  foreach value [list $x_low $y_low $x_high $y_high] origin [list [$core xMin] [$core yMin] [$core xMin] [$core yMin]] \
    step [list $site $row $site $row] {
    lappend box [expr {$origin + round(([ord::microns_to_dbu $value] - $origin) / double($step)) * $step}]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "region: %s %.1f %.1f %.1f %.1f with %d cells" $name $x_low $y_low $x_high $y_high [llength $members]]
}

proc hlu_area {members} {
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
  return $area
}

# pair feeds at 30% in a strip along the band's south side, each over the two partitions it feeds,
# above the rows' keep-out from the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
set partitions [lmap entry [lsort -integer -index 0 $partitions] {lindex $entry 1}]
set feed_top $band_bottom
for {set pair 0} {2 * $pair < [llength $partitions]} {incr pair} {
  set members [hlu_members [format {^gen_feed\\?\[%d\\?\]\.u_feed/} $pair]]
  set x_low [ord::dbu_to_microns [[[lindex $partitions [expr {2 * $pair}]] getBBox] xMin]]
  set x_high [ord::dbu_to_microns [[[lindex $partitions [expr {2 * $pair + 1}]] getBBox] xMax]]
  set height [expr {$::env(MACRO_ROWS_HALO_Y) + max(2.7, [hlu_area $members] / 0.30 / ($x_high - $x_low))}]
  hlu_region feed_$pair $x_low $band_bottom $x_high [expr {$band_bottom + $height}] $members
  set feed_top [expr {max($feed_top, $band_bottom + $height)}]
}

# the lookup core between the feeds and the lane front ends, its cells at 45%: the arbitration loop
# spans every lane queue and bank arbiter in it, so the region is kept tight, with room left for repair
set members [hlu_members {^u_lookup_core/}]
set core_height [expr {$core_top - $lane_depth - $feed_top}]
set core_width [expr {min([hlu_area $members] / 0.45 / $core_height, 0.8 * $die_width)}]
hlu_region lookup_core [expr {($die_width - $core_width) / 2}] $feed_top [expr {($die_width + $core_width) / 2}] \
  [expr {$core_top - $lane_depth}] $members

# a lane's x range is that of its key pins
set names [lmap bterm [$block getBTerms] {$bterm getName}]
set lanes [llength [lsearch -all -glob $names {req_lane_valid*}]]
set key_width [expr {[llength [lsearch -all -glob $names {req_key*}]] / $lanes}]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set xs {}
  for {set bit [expr {$key_width * $lane}]} {$bit < $key_width * ($lane + 1)} {incr bit} {
    set box [lindex [[lindex [[$block findBTerm "req_key\[$bit\]"] getBPins] 0] getBoxes] 0]
    lappend xs [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  hlu_region lane_front_$lane [tcl::mathfunc::min {*}$xs] [expr {$core_top - $lane_depth}] \
    [tcl::mathfunc::max {*}$xs] $core_top [hlu_members [format {^gen_lane\\?\[%d\\?\]\.u_lane_front/} $lane]]
}
