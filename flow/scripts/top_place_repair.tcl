# setup repair on the legal placement, then legalisation again: the stage otherwise ends with design
# rule repair alone, and the band's broadcast nets need buffering by timing
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
