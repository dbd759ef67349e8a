# Setup at global route mended in a session of its own, after the clock-gate session (top_route_gates.tcl), on
# the global-route database:
#
# 1. Buffers that the earlier hold and setup repairs left on paths that now miss setup: a hold buffer (HB*, or
#    a cell named hold*) or a rebuffer* cell with one load on such a path is removed, worst path first and one at
#    a time, where the setup slack through it is negative and its hold slack less its own delay at the fast
#    corner stays at -15 ps or more, so that the hold repair after it has little to put back. On top-r6 the worst
#    paths into the result path's in-flight count and the arbiters' row registers ran through such buffers.
# 2. The resizer's slew, setup and hold repairs. No incremental global route runs around them: on top-r6 one
#    stopped the route with GRT-0228 (a usage of 65535), so the full route below takes every change.
# 3. Legalisation with every cell on a clock net held FIRM, so that the clock tree keeps its places.
# 4. A full global route of every net, with the clock nets' guides of the balanced route put back after it
#    (top_clock_guides_common.tcl), as the global-route stage's last route does.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_1_grt_fix.rpt
file delete $report_file
source [file join [file dirname [info script]] top_eco_common.tcl]
source [file join [file dirname [info script]] top_clock_guides_common.tcl]

eco_slack "route fix: before"

# 1. buffers left by earlier repairs on failing paths
set fix_hold_floor -15.0
set fix_path_count 200

proc fix_candidate {inst} {
  set master [[$inst getMaster] getName]
  if {![string match HB*_ASAP7_75t_* $master] && ![string match BUF*_ASAP7_75t_* $master]} {
    return 0
  }
  set leaf [lindex [split [$inst getName] /] end]
  if {![string match HB* $master] && ![string match hold* $leaf] && ![string match rebuffer* $leaf]} {
    return 0
  }
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  set net [$output getNet]
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  return [expr {[llength [$net getITerms]] == 2}]
}

# the buffer's own delay at the fast corner: the step in the earliest rising arrival from its input to its output
proc fix_fast_delay {name} {
  return [expr {[get_property [get_pins $name/Y] arrival_min_rise] - [get_property [get_pins $name/A] arrival_min_rise]}]
}

# the first buffer not yet judged on the worst failing paths, or "" where there is none; the paths are found
# again for each buffer, since each removal, and each query after it, renews the timing that they were read from
proc fix_next_candidate {} {
  global block fix_seen fix_path_count
  foreach path [find_timing_paths -path_delay max -group_path_count $fix_path_count -endpoint_path_count 1 \
    -slack_max 0 -sort_by_slack] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set name [get_full_name [$pin instance]]
      if {[dict exists $fix_seen $name]} continue
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![fix_candidate $inst]} continue
      return $name
    }
  }
  return ""
}

set fix_seen [dict create]
set fix_removed 0
while {[set name [fix_next_candidate]] ne ""} {
  dict set fix_seen $name 1
  set inst [$block findInst $name]
  # slack and arrivals are in the SDC's unit, ps
  set setup [get_property [get_pins $name/Y] slack_max]
  set hold [get_property [get_pins $name/Y] slack_min]
  set delay [fix_fast_delay $name]
  set line [format "unbuffer %s %s: setup %.1f ps, hold %.1f ps less %.1f ps" $name \
    [[$inst getMaster] getName] $setup $hold $delay]
  if {$setup < 0.0 && $hold - $delay >= $fix_hold_floor} {
    remove_buffers $name
    incr fix_removed
    eco_note "$line, removed"
  } else {
    eco_note "$line, kept"
  }
}
eco_note "route fix: $fix_removed buffers removed"

# 2. the resizer's repairs
repair_design_helper
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# 3. legalisation with the clock tree held
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
eco_note "route fix: [llength $held] cells on clock nets held through legalisation"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
estimate_parasitics -global_routing
eco_slack "route fix: after repair, before routing"

# 4. a full route, the clock nets keeping their guides
hlu_save_clock_guides
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_fix.rpt -congestion_iterations 30 -verbose
hlu_restore_clock_guides
estimate_parasitics -global_routing
eco_slack "route fix: after the full route"

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
