# partition trunk balanced on global-route parasitics
# The trunk is balanced after the tree on placement estimates, and once routed the far partitions were clocked
# up to 135 ps after the band registers' mean at SS. Here the partitions' leads are read at both corners on
# global-route parasitics and balanced again as in the tree's hook (top_trunk_common.tcl): late partitions lose
# tap delay buffers, early ones gain them, and the trunk's common point or the band's register tree is delayed
# until the partitions' mean lead over both corners is within the tolerance.
source [file join [file dirname [info script]] top_trunk_common.tcl]
set block [ord::get_db_block]
set pad_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set insertion [hlu_trunk_insertion]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set tap [[[[$inst findITerm clk] getNet] getFirstOutput] getInst]
    lappend taps [list $inst $tap]
  }
}
set centre [$block findInst clk_trunk_centre]
if {$centre eq "NULL"} {
  utl::error FLW 985 "no trunk centre clk_trunk_centre in the database"
}

# each round of edits is legalised and routed incrementally before the leads are read again
proc hlu_trunk_route {} {
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  global_route -start_incremental
}

source /opt/signoff/sdc.tcl
estimate_parasitics -global_routing
hlu_trunk_report "routed" $insertion $taps
hlu_trunk_upper
estimate_parasitics -global_routing
hlu_trunk_report "before" $insertion $taps

set clock_net [[$block findBTerm clk] getNet]
set root [$block findInst clk_trunk_root]
set root_box [[$root findITerm Y] getBBox]
set delay_location [list [$root_box xMin] [expr {[$root_box yMin] - [ord::microns_to_dbu 1.0]}]]
# The balance's incremental routes keep the clock nets above the leaves on M6 and M7, as hlu_trunk_upper routed
# the trunk. Under the signal layers' range, each round routed the trunk segments whose loads its tap buffers had
# changed on M2 to M7 again: on make-signoff-2's layout (and run top-r5's) the partitions' leads went from 120 to
# 144 ps at SS on M6 and M7 to -29.8 to +58.1 ps after 48 tap buffers in three rounds; held on M6 and M7, the
# same balance of the same global route ended within -16.4 to +10.2 ps over both corners with 17 tap buffers and
# 6 at the common point (run top-r5's trial).
set_routing_layers -clock M6-M7
global_route -start_incremental
hlu_trunk_balance $insertion $taps $centre $clock_net $delay_location $pad_master "route_" hlu_trunk_route
detailed_placement
global_route -end_incremental
set_routing_layers -clock M2-M7
estimate_parasitics -global_routing
hlu_trunk_report "after" $insertion $taps
