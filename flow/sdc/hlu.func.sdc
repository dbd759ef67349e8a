source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# apb clock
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
  # functional mode: scan enable low
  set_case_analysis 0 [get_ports scan_en]
  # functional mode: the synchronised resets follow their inputs
  set_case_analysis 0 [get_ports scan_mode]
} else {
  # scan_en is static in this mode and sign-off holds it, so the flow does not time the setup of its
  # tree to every scan flop against the core clock; its hold checks stay
  set_false_path -setup -from [get_ports scan_en]

  # scan_mode is static as well and held in both sign-off modes; its setup to the reset terms of every
  # register read 301 ps short at the top after placement, a path that no mode has
  set_false_path -setup -from [get_ports scan_mode]

  # the arbitration loop's own limit, in a file of its own so that the scan swap can apply it again; the
  # flow reads a copy of this file from its results, so the path comes from the flow's settings
  source $::env(HLU_LOOP_SDC)
}

# ports by interface
set request_inputs [get_ports {req_valid req_key[*] req_lane_valid[*] req_tag[*]}]
set request_outputs [get_ports req_ready]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_lane_valid[*] res_hit[*] res_bucket[*] res_way[*] res_action[*] res_tag[*]}]
set update_inputs [get_ports {upd_valid upd_clear upd_bank[*] upd_row[*] upd_way[*] upd_key[*] upd_action[*]}]
set update_outputs [get_ports upd_ready]
set apb_inputs [get_ports {presetn psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
  scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21]}]
set core_control_inputs [concat [get_ports {rst_n scan_en scan_mode}] $core_scan_inputs]
set apb_scan_inputs [get_ports {scan_in[22]}]
set apb_scan_outputs [get_ports {scan_out[22]}]

# drivers and loads outside the block
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# budgets against the mean clock arrival at the registers
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# request port
set_input_delay {*}$core -max 400 $request_inputs
set_input_delay {*}$core -min 0 $request_inputs
set_output_delay {*}$core -max 400 $request_outputs
set_output_delay {*}$core -min 0 $request_outputs

# result port
set_input_delay {*}$core -max 450 $result_inputs
set_input_delay {*}$core -min 0 $result_inputs
set_output_delay {*}$core -max 450 $result_outputs
set_output_delay {*}$core -min 0 $result_outputs

# update port
set_input_delay {*}$core -max 500 $update_inputs
set_input_delay {*}$core -min 0 $update_inputs
set_output_delay {*}$core -max 500 $update_outputs
set_output_delay {*}$core -min 0 $update_outputs

# core reset, scan controls and the core chains, 45% of the core period
set_input_delay {*}$core -max 450 $core_control_inputs
set_input_delay {*}$core -min 0 $core_control_inputs
set_output_delay {*}$core -max 450 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# apb and the pclk chain
set_input_delay {*}$apb -max 4500 [concat $apb_inputs $apb_scan_inputs]
set_input_delay {*}$apb -min 0 [concat $apb_inputs $apb_scan_inputs]
set_output_delay {*}$apb -max 4500 [concat $apb_outputs $apb_scan_outputs]
set_output_delay {*}$apb -min 0 [concat $apb_outputs $apb_scan_outputs]

# a partition's scan_in reaches only the scan input of its first flop, which takes it while scan_en is
# high; the partition's timing view cannot see that, so its setup is not timed in functional mode
set_false_path -setup -to [get_pins {gen_bank*/scan_in}]

# a partition's scan_out is read only by the tester while the chains shift, which the shift mode times at its
# 10 ns period; in this mode it carries no function, and from the east partitions it crosses the die to the
# west edge, so its setup to the port is not timed here
set_false_path -setup -through [get_pins {gen_bank*/scan_out}]

# every crossing between clk and pclk is a two-flop synchroniser or a handshake whose data stays
# stable for at least two receiving cycles, so its path is bounded by one core period instead of timed
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# asynchronous crossing from clk to pclk: no hold relation between the clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# crossing from pclk to clk, bounded by one core period as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# asynchronous crossing from pclk to clk: no hold relation between the clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
