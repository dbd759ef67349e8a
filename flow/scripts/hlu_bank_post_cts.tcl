# the SRAMs stay on the tree builder's macro tree, which clocks them about 60 ps after the registers' mean;
# every register stands 50 to 150 um north of them, and hung on the register tree they came 140 to 200 ps late

# port budgets now follow the built tree
set ::clock_tree_built 1
source $::env(HLU_BANK_SDC)
estimate_parasitics -placement

# repair with the tree in place, the compare path held to B0's reserve
source [file join [file dirname [info script]] hlu_bank_reserve.tcl]
repair_timing_helper
unset_path_exceptions -from $key_macros -to $compare_registers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# tree and repair buffers join the supplies
global_connect
