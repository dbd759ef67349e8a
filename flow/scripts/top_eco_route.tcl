# Legalisation and routing of an ECO on the routed top, sourced at the end of top_eco.tcl and top_eco2.tcl: the
# cells that the ECO left alone stay where they are, every net that the ECO touched takes new guides by a global
# route, and the whole die is then routed again from the guides. The sourcing script gives block, masters_before
# and pins_before (each instance's master and each net's pins before its edits), the procs eco_note and
# eco_net_pins, an open incremental global route unless eco_plain_route is set, eco_guides, the name of the
# database written with the new guides, eco_tag, which names the stage's reports, and optionally eco_grt_args,
# further arguments for the global route of the touched nets (none where it is unset), and eco_reroute_nets, the
# names of nets to be routed again whose pins did not change. With eco_plain_route set, a
# plain global_route takes the place of the incremental one: it routes the nets left without wires, which are the
# touched nets, and takes the wires of all others as obstructions.

# buffers that the edits left without a load go first (top_eco_dangling.tcl)
source [file join [file dirname [info script]] top_eco_dangling.tcl]
eco_remove_dangling_buffers $block

# only new and resized cells move; the rest stay locked through legalisation
set locked {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed
  }
}
eco_note "changed or new cells: $changed, locked: [llength $locked]"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# every net on a changed cell, and every net whose pins changed, is routed again
set touched [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [eco_net_pins $net]} {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists eco_reroute_nets]} {
  foreach name $eco_reroute_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name, listed to be routed again, is not in the design"
    }
    dict set touched $name $net
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
eco_note "nets routed again: [dict size $touched]"
if {![info exists eco_grt_args]} {
  set eco_grt_args {}
}
if {![info exists eco_plain_route] || !$eco_plain_route} {
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_tag}.rpt {*}$eco_grt_args
} else {
  # The global router routes only the nets without wires and reduces its capacity by the wires of the rest. The
  # clock nets that the ECO left alone keep their guides in any case: they are saved and put back around the
  # route, as the global-route stage's last route does (top_route_clock_guides.tcl).
  set clock_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [dict exists $touched [$net getName]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set clock_guides [$net getName] $guides
  }
  eco_note "clock nets keeping their guides: [dict size $clock_guides]"
  pin_access
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_${eco_tag}.rpt -congestion_iterations 30 -verbose \
    {*}$eco_grt_args
  set restored 0
  dict for {name guides} $clock_guides {
    set net [$block findNet $name]
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $guides {
      lassign $entry layer via x0 y0 x1 y1 congested jumper term
      set box [odb::Rect]
      $box init $x0 $y0 $x1 $y1
      set guide [odb::dbGuide_create $net $layer $via $box $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $term
      incr restored
    }
  }
  eco_note "clock guides: $restored guide boxes restored"
}
# the routed database with the ECO's guides, from which its detailed route can be run again
orfs_write_db $::env(RESULTS_DIR)/$eco_guides

# Every net's wires go, and every net keeps its guides. With the untouched nets' wires kept, the router's third
# pass stopped on a pin of an untouched net that had lost its access point (DRT-1231, a scan enable pin next to
# the ECO's cells) after 1 h 35 min (run top-e1). The route stage's route of the whole die from its guides took
# 2 h 8 min (run top-r4).
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
eco_note "wires destroyed, guides kept: $destroyed nets"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_${eco_tag}_drc.rpt -output_maze $::env(RESULTS_DIR)/maze_${eco_tag}.log \
  -droute_end_iter $::env(HLU_ECO_DRT_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_tag}_antennas.log
if {![design_is_routed]} {
  error "nets left unrouted after the ECO"
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
