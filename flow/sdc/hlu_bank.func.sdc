source /opt/signoff/sdc.tcl

# core clock
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# the clock port's driver in sign-off only; the timing views for the top are written without it, because
# write_timing_model would count its delay into every arc
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the cells' derate: its delays 10% faster and slower,
# and its setup and hold checks both 10% longer (50 to 55 ps)
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x128]

# scan enable held low in sign-off only; the flow leaves it free so that shift paths get hold repair
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# ports
set lookup_inputs [get_ports {look_op* look_row* look_lanes* look_parity_en key_lane*}]
set write_inputs [get_ports {wr_way* wr_key* wr_action* wr_inject}]
set control_inputs [get_ports {rst_n scan_en scan_in}]
set response_outputs [get_ports {resp_hit* resp_way* resp_value* resp_parity_errors*}]
set scan_outputs [get_ports {scan_out}]
set inputs [concat $lookup_inputs $write_inputs $control_inputs]
set outputs [concat $response_outputs $scan_outputs]

# inputs driven by the customer's BUFx4 in RVT, weaker than the top's LVT repeaters that stand there
# outputs feed a repeater of the top within about 60 um of wire
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $inputs
set_load 10 $outputs

# budgets against the partition's mean clock arrival
set outside [at_mean_arrival clk]

# lookup, write bus, reset and scan from the pair feed registers; nothing of their clock-to-output is counted
# for hold, so that the partition alone covers the SRAM's 55 ps
set_input_delay {*}$outside -max 550 $inputs
set_input_delay {*}$outside -min 0 $inputs

# responses to the top's E7 registers
set_output_delay {*}$outside -max 800 $outputs
set_output_delay {*}$outside -min 0 $outputs
