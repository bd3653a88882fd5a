set period 1176

# clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]
# scan mode low puts the reset synchronizer in the reset path
set_case_analysis 0 [get_ports scan_mode]

# ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west: activation lanes
set_input_delay {*}$outside -max 530 [get_ports {act_valid[*] act_data[*]}]
set_input_delay {*}$outside -min 0 [get_ports {act_valid[*] act_data[*]}]
set_output_delay {*}$outside -max 530 [get_ports {act_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {act_ready[*]}]

# east: dispatch lanes
set_input_delay {*}$outside -max 470 [get_ports {disp_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {disp_credit[*]}]
set_output_delay {*}$outside -max 470 [get_ports {disp_valid[*] disp_data[*] disp_live}]
set_output_delay {*}$outside -min 0 [get_ports {disp_valid[*] disp_data[*] disp_live}]

# south: barrier
set_input_delay {*}$outside -max 590 [get_ports {bar_ack bar_bucket[*]}]
set_input_delay {*}$outside -min 0 [get_ports {bar_ack bar_bucket[*]}]
set_output_delay {*}$outside -max 590 [get_ports {bar_req bar_next[*] bar_empty}]
set_output_delay {*}$outside -min 0 [get_ports {bar_req bar_next[*] bar_empty}]

# south: scan chains, which still capture in this mode, with the barrier's budget of the same edge
set_input_delay {*}$outside -max 590 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 590 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous to clk and enters only the two-flop synchronizer in this mode. Its path to the
# first stage is bounded (the pin lies about 100 um from the synchronizer) in place of a clocked check,
# and it has no hold check. The input delay only gives the path a start on clk for the bound, so it
# takes no reference register, whose clock latency would count into the bound.
set_input_delay -clock clk -max 0 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
