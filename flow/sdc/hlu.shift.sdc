source /opt/signoff/sdc.tcl

# core clock at the shift rate
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock at the shift rate
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the cells' derate: its delays 10% faster and slower,
# and its setup and hold checks both 10% longer (50 to 55 ps); it is seen here only
# when the partitions are read flat, since their own views carry it otherwise
if {[llength [get_lib_cells -quiet */fakeram_256x128]] > 0} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
  set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
  set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]
}

# the flow leaves the scan controls free so that shift paths get hold repair, and sign-off holds them
if {[info exists ::env(SIGNOFF_MODE)]} {
  # shift mode: every scan flop takes its scan input
  set_case_analysis 1 [get_ports scan_en]
  # shift mode: the synchronised resets stay released while the chains shift
  set_case_analysis 1 [get_ports scan_mode]
}

# ports by the clock that they are timed against
set core_inputs [concat [get_ports -filter "direction == input" {req_* res_* upd_* rst_n scan_en scan_mode}] \
  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
    scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
    scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]]
set core_outputs [concat [get_ports -filter "direction == output" {req_* res_* upd_*}] \
  [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
    scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
    scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*] scan_in[22]}]
set apb_outputs [get_ports {prdata[*] pready pslverr scan_out[22]}]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# every port 45% of the shift period, against the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]
set_input_delay {*}$core -max 4500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$apb -max 4500 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4500 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# each chain stays in one clock domain, so the crossings carry no shift data; they stay asynchronous
# and are bounded by one shift period, which also covers the 4.5 ns budgets of the ports behind them
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous crossing from clk to pclk: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# crossing from pclk to clk, bounded by one shift period as above
set_max_delay 10000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing from pclk to clk: no hold relation between the clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
