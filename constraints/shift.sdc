# clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the tester holds both controls high while it shifts
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# scan ports and reset
# The tester's pads and the chip's routing to this block take up to a quarter of the 40 ns shift period each way,
# which leaves 30 ns for a chain's first and last stage inside the block. The minimum of 0 keeps the hold check at
# the pins. rst_n reaches every flip-flop through the synchronizer's test bypass and is driven by the tester like
# a scan input, so it is timed as one, for recovery and removal at this clock.
set tester_inputs [get_ports {scan_in[*] rst_n}]
set_input_delay {*}$outside -max 10.0 $tester_inputs
set_input_delay {*}$outside -min 0.0 $tester_inputs
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# memory self-test
# test_mode holds the self-test off in this mode, and the test controller drives and reads its pins like the
# tester's, so they take the scan ports' 10 ns each way.
set_input_delay {*}$outside -max 10.0 [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max 10.0 $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# stream ports
# The stream ports keep their functional budgets, which are far inside this period.
set cur_inputs [get_ports {s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser[*]}]
set_input_delay {*}$outside -max 3.1 $cur_inputs
set_input_delay {*}$outside -min 0.0 $cur_inputs
set_output_delay {*}$outside -max 3.1 [get_ports s_cur_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_cur_tready]

set_input_delay {*}$outside -max 2.5 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_out_tready]
set out_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser}]
set_output_delay {*}$outside -max 2.5 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

set prv_inputs [get_ports {s_prv_tdata[*] s_prv_tvalid s_prv_tlast s_prv_tuser}]
set_input_delay {*}$outside -max 2.5 $prv_inputs
set_input_delay {*}$outside -min 0.0 $prv_inputs
set_output_delay {*}$outside -max 2.5 [get_ports s_prv_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_prv_tready]
