# repair on global-route parasitics, in a session of its own
# The trunk balance edits the netlist in the routing session, and a repair in that session then stops on EST-0104
# (inconsistent parasitics state), so the repair loads the saved routes afresh. Slew and setup are repaired first,
# then hold alone with the delay cells free, as after the tree. Before the band's tree was balanced again on these
# parasitics, hold repair added delay cells in the band until the incremental route failed on congestion
# (GRT-0116) and the session ended without a database.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt_balanced.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

utl::report "route repair: before"
report_worst_slack -max
report_worst_slack -min

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -hold
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# Every net is routed afresh at the end. With incremental routes here, the 12,427 nets that repair or
# legalisation touched kept compact guides of their own, and the detailed router's first pass had 97,141
# violations at 60% of the die against 22,423 before the repair. The clock nets keep the guides that the band
# and the trunk were balanced on (top_clock_guides_common.tcl): rerouted with the rest, they had spread the band
# over 313 ps at SS on make-signoff-2's layout, and the second balance after it broke hold on 2,294 endpoints.
detailed_placement
check_placement -verbose
source [file join [file dirname [info script]] top_clock_guides_common.tcl]
hlu_save_clock_guides
global_connect
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt -congestion_iterations 30 -verbose
hlu_restore_clock_guides

estimate_parasitics -global_routing
utl::report "route repair: after"
report_worst_slack -max
report_worst_slack -min
utl::report "route repair: [sta::max_slew_violation_count] pins over their slew limit, [sta::max_capacitance_violation_count] over capacitance"
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
