source [file join [file dirname [info script]] top_feed_repeaters.tcl]

# setup repair on the legal placement, then legalisation again: the stage otherwise ends with design
# rule repair alone, and the band's broadcast nets need buffering by timing
# Global routing reads the band's long paths 30 to 60 ps slower than the placement estimate, so they are
# repaired to 50 ps of slack here.
estimate_parasitics -placement
repair_timing_helper -setup -setup_margin 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
