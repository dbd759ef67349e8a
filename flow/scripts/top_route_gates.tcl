# Clock gates whose enable misses setup at global route, mended in a session of their own on the global-route
# database (top_eco_gates.tcl: the gate's SLVT twin, and one AO21 for the wrapper's enable), with the changed nets
# routed by an incremental global route. The new cell stands on the gate's own location; the next session
# (top_route_fix.tcl) legalises it and routes every net again.
# On the global-route database of top-r6, the update buffer's gate took its enable from upd_valid 290 um away
# and missed by 70.8 ps, with the gate clocked 261 ps ahead of the mean arrival of the registers.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/5_1_grt_gates.rpt
file delete $report_file
source [file join [file dirname [info script]] top_eco_common.tcl]

eco_slack "route gates: before"
# the incremental route gives the new enable net its guides, so that the next session can estimate its parasitics
global_route -start_incremental
source [file join [file dirname [info script]] top_eco_gates.tcl]
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_gates.rpt

orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
