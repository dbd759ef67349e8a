# The detailed route of an ECO stage run again in a session of its own, from the database that the stage wrote
# with its guides (HLU_ECO_GUIDES, in the results folder; HLU_ECO_TAG names the reports): every net's wires
# go, every net keeps its guides, and the die is routed, as at the end of top_eco_route.tcl. On top-r7's first
# ECO stage the router, started in the stage's own session right after its pin access and plain global
# route, stopped at once on a clock pin (DRT-0222, clk_balance_121/Y): the clock edits had moved the one
# register of that balance buffer to another leaf, which left the buffer driving a net without loads but with
# guides. Buffers left so are removed first (top_eco_dangling.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(HLU_ECO_GUIDES) 5_route.sdc
set block [ord::get_db_block]
set eco_tag $::env(HLU_ECO_TAG)

source [file join [file dirname [info script]] top_eco_dangling.tcl]
eco_remove_dangling_buffers $block

set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::report "wires destroyed, guides kept: $destroyed nets"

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
