# every net routed afresh after the touch-up, with the clock nets' guides of the balanced route put back
# The detailed router's first pass on the touch-up's incremental guides counted 43,446 violations at 20% of the
# die against 10,957 on a full route (run top-r4), and a full route moves the clock nets that the band and trunk
# were balanced on. The full route therefore serves the other nets, and the clock nets keep their guides.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

source [file join [file dirname [info script]] top_clock_guides_common.tcl]
hlu_save_clock_guides

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_guides.rpt -congestion_iterations 30 -verbose

hlu_restore_clock_guides

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
