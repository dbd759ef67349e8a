# die outline: the partitions in one row, the band above them sized by its horizontal track demand

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

# partitions, west to east by their index
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    lappend banks [list $index $inst]
  }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set bank_count [llength $banks]
if {$bank_count == 0 || $bank_count % 2} {
  utl::error FLW 911 "expected an even number of partitions, found $bank_count"
}
set half [expr {$bank_count / 2}]
set bank_master [[lindex $banks 0] getMaster]
set bank_width [ord::dbu_to_microns [$bank_master getWidth]]
set bank_height [ord::dbu_to_microns [$bank_master getHeight]]

# clock nets run on the tree, not in the band's signal tracks
set clock_nets {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_nets [get_full_name $source]
  }
}

# a net crosses the band beside the lookup core when it joins the core to the partitions, lane front ends
# and result pins of one half, or to the control block at the west end, or to the update pins at the east.
set west {}
set east {}
# a partition pin fed from its pair's feed registers stays below the feed, and the feed's own inputs
# are counted with the feed
proc hlu_feed_only {net} {
  foreach other [$net getITerms] {
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {![string match {gen_feed*} [$inst getName]]} {
      return 0
    }
  }
  return 1
}
foreach bank [lrange $banks 0 [expr {$half - 1}]] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![hlu_feed_only $net]} {
      lappend west $net
    }
  }
}
foreach bank [lrange $banks $half end] {
  foreach iterm [$bank getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![hlu_feed_only $net]} {
      lappend east $net
    }
  }
}

# lane front ends and the control block: nets that leave their group
set lanes [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {req_lane_valid*}]]
set group_of [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane_front/} $name -> lane]} {
    dict set group_of $name [expr {$lane < $lanes / 2 ? "west_lane" : "east_lane"}]
  } elseif {[string match u_control/* $name]} {
    dict set group_of $name control
  } elseif {[regexp {^gen_feed\\?\[(\d+)\\?\]\.u_feed/} $name -> pair]} {
    dict set group_of $name [expr {$pair < [llength $banks] / 4 ? "west_feed" : "east_feed"}]
  }
}
dict for {name group} $group_of {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      set other_name [$other_inst getName]
      if {[string match *_feed $group] && [[$other_inst getMaster] isBlock]} continue
      if {![dict exists $group_of $other_name] || [dict get $group_of $other_name] ne $group} {
        if {$group in {east_lane east_feed}} {
          lappend east $net
        } else {
          lappend west $net
        }
        break
      }
    }
  }
}

# result pins of each half, fed from the lookup core, and the update pins east of the lanes
set widths [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^(res_\w+)\[\d+\]$} [$bterm getName] -> port]} {
    dict incr widths $port
  }
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(res_\w+)\[(\d+)\]$} $name -> port bit]} {
    if {$bit / ([dict get $widths $port] / $lanes) < $lanes / 2} {
      lappend west [$bterm getNet]
    } else {
      lappend east [$bterm getNet]
    }
  } elseif {[string match upd_* $name]} {
    lappend east [$bterm getNet]
  }
}

proc hlu_count_signal_nets {nets clock_nets} {
  set names {}
  foreach net $nets {
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
    if {[$net getName] in $clock_nets} continue
    lappend names [$net getName]
  }
  return [llength [lsort -unique $names]]
}
set west_nets [hlu_count_signal_nets $west $clock_nets]
set east_nets [hlu_count_signal_nets $east $clock_nets]
set crossing [expr {max($west_nets, $east_nets)}]

# horizontal tracks on M4 and M6, of which 60% are left for these nets; M2 serves the cells
set tracks_per_um 0.0
foreach layer {M4 M6} {
  set tracks_per_um [expr {$tracks_per_um + 1.0 / [ord::dbu_to_microns [[$tech findLayer $layer] getPitch]]}]
}
set usable 0.50
set row_height 0.27
set band [expr {ceil($crossing / ($tracks_per_um * $usable) / $row_height) * $row_height}]

# channels of at most 12 um, with a partition pitch that keeps their M3 and M5 pins on the top's tracks
set channel_limit 12.0
set pin_grid 0.432
set bank_pitch [expr {floor(($bank_width + $channel_limit) / $pin_grid) * $pin_grid}]
set channel [expr {$bank_pitch - $bank_width}]

# margins on the site and row grids, the west one also on the pin grid
set margin_x [expr {3 * $pin_grid}]
set margin_y [expr {4 * $row_height}]
set core_width [expr {($bank_count - 1) * $bank_pitch + $bank_width}]
set core_height [expr {ceil($bank_height / $row_height) * $row_height + $band}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set aspect [expr {$die_width / $die_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::report [format "outline: %d partitions of %.3f x %.3f um at a pitch of %.3f um, channels %.3f um" \
  $bank_count $bank_width $bank_height $bank_pitch $channel]
utl::report [format "outline: %d nets cross the band west of the lookup core and %d east of it" $west_nets $east_nets]
utl::report [format "outline: %.2f horizontal tracks per um on M4 and M6, %.0f%% usable, band %.2f um" \
  $tracks_per_um [expr {100 * $usable}] $band]
utl::report [format "outline: die %.3f x %.3f um (%.2f:1), core %.3f x %.3f um" \
  $die_width $die_height $aspect $core_width $core_height]
if {$aspect < 2.25 || $aspect > 2.75} {
  utl::error FLW 912 [format "die aspect %.2f:1 is not about 2.5:1" $aspect]
}
