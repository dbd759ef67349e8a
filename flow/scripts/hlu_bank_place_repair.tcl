# setup repair before legalization, with the compare path held to B0's reserve
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
source [file join [file dirname [info script]] hlu_bank_reserve.tcl]
repair_timing_helper -setup
unset_path_exceptions -from $key_macros -to $compare_registers

# repair buffers join the supplies
global_connect

# the spares' room is kept from the global placer only
source [file join [file dirname [info script]] spare_cells.tcl]
hlu_soften_spare_blockages
