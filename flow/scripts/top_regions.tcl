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
    if {[regexp $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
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

# pair feeds at 15% in a strip along the band's south side, each over the two partitions it feeds,
# above the rows' keep-out from the partitions; the strip holds about 1,100 registers whose nets drop
# into the pin edges of both partitions and run across the channel between them, so the registers are
# spread over twice the height that their area needs, to leave room for pin access and those wires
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
  set height [expr {$::env(MACRO_ROWS_HALO_Y) + max(2.7, [hlu_area $members] / 0.15 / ($x_high - $x_low))}]
  hlu_region feed_$pair $x_low $band_bottom $x_high [expr {$band_bottom + $height}] $members
  set feed_top [expr {max($feed_top, $band_bottom + $height)}]
}

# the arbitration loop: the slot, pointer and round-robin registers of the lookup core, the grant and
# status registers that it ends in, and the lookup core's logic in their fan-in back to the next register
proc hlu_sequential {inst} {
  return [regexp {^(SDFH|DFF|ICG|DHL|DLL)} [[$inst getMaster] getName]]
}

proc hlu_fanin_cone {flops} {
  set cone [dict create]
  foreach flop $flops {
    dict set cone [$flop getName] $flop
  }
  set frontier $flops
  while {[llength $frontier] > 0} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
          if {![$driver isOutputSignal]} continue
          set source [$driver getInst]
          if {[dict exists $cone [$source getName]] || [hlu_sequential $source]} continue
          if {![string match u_lookup_core/* [$source getName]]} continue
          dict set cone [$source getName] $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  return [dict values $cone]
}

set loop_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![hlu_sequential $inst]} continue
  if {[regexp {^u_lookup_core/g_lane\\?\[\d+\\?\]\.u_queue/(pending|row|select|slot_lane_valid|head|count|credits)} $name]
      || [regexp {^u_lookup_core/g_bank\\?\[\d+\\?\]\.u_arbiter/} $name]
      || [regexp {^u_lookup_core/(credit_ok|core_idle|lane_done|lane_placeholder|lost_)} $name]} {
    lappend loop_flops $inst
  }
}
set loop_members [hlu_fanin_cone $loop_flops]

# the loop in a square at 50% on the band's centre line under the lane front ends, the response registers of
# each half beside it, and the rest of the lookup core below them down to the feeds, all at 45%; the regions
# must not overlap, since the placer places each on its own
# The band's south side carries the feed nets across the channels and the key broadcast to every feed, so the
# loop and the response registers, whose nets run up to the lanes, sit in the band's upper half.
set loop_side [expr {sqrt([hlu_area $loop_members] / 0.50)}]
set upper_top [expr {$core_top - $lane_depth}]
set upper_bottom [expr {$upper_top - $loop_side}]
hlu_region arbitration_loop [expr {($die_width - $loop_side) / 2}] $upper_bottom [expr {($die_width + $loop_side) / 2}] \
  $upper_top $loop_members

# each half's response registers pick every lane's word of that half beside them, so that one result a lane
# leaves each half and the two halves of a lane meet within about 60 um
foreach bucket {0 1} {
  set members [hlu_members [format {^u_result_path/g_bucket\\?\[%d\\?\]\.u_resp_regs/} $bucket]]
  set width [expr {[hlu_area $members] / 0.45 / $loop_side}]
  if {$bucket == 0} {
    set x_high [expr {($die_width - $loop_side) / 2}]
    set x_low [expr {$x_high - $width}]
  } else {
    set x_low [expr {($die_width + $loop_side) / 2}]
    set x_high [expr {$x_low + $width}]
  }
  hlu_region response_$bucket $x_low $upper_bottom $x_high $upper_top $members
}

set members [hlu_members {^u_lookup_core/}]
set core_height [expr {$upper_bottom - $feed_top}]
set core_width [expr {min([hlu_area $members] / 0.45 / $core_height, 0.8 * $die_width)}]
hlu_region lookup_core [expr {($die_width - $core_width) / 2}] $feed_top [expr {($die_width + $core_width) / 2}] \
  $upper_bottom $members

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

# registers that relay the core reset and PARITY_EN from the control unit at the west end, and the port gate,
# in the gap between the middle lane front ends at the top of the band's centre: each relay then halves its
# long hop, and the port gate sits among the result pins that it gates
set gap_low [ord::dbu_to_microns [[lindex [[$block findRegion lane_front_[expr {$lanes / 2 - 1}]] getBoundaries] 0] xMax]]
set gap_high [ord::dbu_to_microns [[lindex [[$block findRegion lane_front_[expr {$lanes / 2}]] getBoundaries] 0] xMin]]
set relay {}
foreach inst [$block getInsts] {
  if {[regexp {^u_control/u_reset_tree/(port_open|gen_bank_reset\\?\[\d+\\?\]\.bank_stage_q)} [$inst getName]]
      || [string match parity_en_stage_q* [$inst getName]]} {
    lappend relay $inst
  }
}
hlu_region relay [expr {$gap_low + 1.0}] [expr {$upper_top + 1.0}] [expr {$gap_high - 1.0}] [expr {$upper_top + 6.0}] $relay
