set_units -time ps -capacitance fF

# queue clock
create_clock -name clk_q -period 10000 [get_ports clk_q]
set_clock_uncertainty -setup 300 [get_clocks clk_q]
set_clock_uncertainty -hold 8 [get_clocks clk_q]

# fabric clock
create_clock -name clk_f -period 10000 [get_ports clk_f]
set_clock_uncertainty -setup 300 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

# shift, with the reset synchronizers bypassed so that the tester owns reset
set_case_analysis 1 [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set queue_side [at_mean_arrival clk_q]
set fabric_side [at_mean_arrival clk_f]

# queue-side ports
set queue_inputs [get_ports {rst_q_n wr_valid wr_port[*] wr_data[*] dr_ready[*]}]
lappend queue_inputs {*}[get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay {*}$queue_side -max 2000 $queue_inputs
set_input_delay {*}$queue_side -min 0 $queue_inputs
set queue_outputs [get_ports {wr_ready cr_valid cr_port[*] dr_valid[*] dr_data[*] dr_qid[*] nt_valid[*] nt_qid[*]}]
lappend queue_outputs {*}[get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$queue_side -max 2000 $queue_outputs
set_output_delay {*}$queue_side -min 0 $queue_outputs

# fabric-side ports
set fabric_inputs [get_ports {rst_f_n ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[9]}]
set_input_delay {*}$fabric_side -max 2000 $fabric_inputs
set_input_delay {*}$fabric_side -min 0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp scan_out[9]}]
set_output_delay {*}$fabric_side -max 2000 $fabric_outputs
set_output_delay {*}$fabric_side -min 0 $fabric_outputs

# The two shift clocks come from separate tester channels. Paths between them are the
# functional AHB handshake crossings, so they keep the functional bound without a hold check.
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_f] -to [get_clocks clk_q]
set_false_path -hold -from [get_clocks clk_f] -to [get_clocks clk_q]
set_max_delay 900 -ignore_clock_latency -from [get_clocks clk_q] -to [get_clocks clk_f]
set_false_path -hold -from [get_clocks clk_q] -to [get_clocks clk_f]
