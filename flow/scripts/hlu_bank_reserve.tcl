# the compare path is placed and repaired against the period less the 150 ps that B0's table-ID wildcard needs,
# and 10 ps more for what legalization takes back
# the bound lives only in the flow's sessions, and sign-off times the path against the clock alone
set reserve 160
set period [get_property [get_clocks clk] period]
set key_macros [get_cells -hier -filter "ref_name == fakeram_256x128 && full_name !~ *value*"]
set compare_registers [get_cells {resp_hit* resp_way*} -filter "ref_name =~ SDFH*"]
set_max_delay [expr {$period - $reserve}] -from $key_macros -to $compare_registers
