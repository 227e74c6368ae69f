# clock
create_clock -name clk -period 6.25 [get_ports clk]
set_clock_uncertainty -setup 0.19 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# scan and test controls are static in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# current frame in, from the scan converter across the die
set cur_inputs [get_ports {s_cur_tdata[*] s_cur_tvalid s_cur_tlast s_cur_tuser[*]}]
set_input_delay {*}$outside -max 3.1 $cur_inputs
set_input_delay {*}$outside -min 0.0 $cur_inputs
set_output_delay {*}$outside -max 3.1 [get_ports s_cur_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_cur_tready]

# filtered frame out, to the frame-store DMA
set_input_delay {*}$outside -max 2.5 [get_ports m_out_tready]
set_input_delay {*}$outside -min 0.0 [get_ports m_out_tready]
set out_outputs [get_ports {m_out_tdata[*] m_out_tvalid m_out_tlast m_out_tuser}]
set_output_delay {*}$outside -max 2.5 $out_outputs
set_output_delay {*}$outside -min 0.0 $out_outputs

# previous frame in, from the frame-store DMA
set prv_inputs [get_ports {s_prv_tdata[*] s_prv_tvalid s_prv_tlast s_prv_tuser}]
set_input_delay {*}$outside -max 2.5 $prv_inputs
set_input_delay {*}$outside -min 0.0 $prv_inputs
set_output_delay {*}$outside -max 2.5 [get_ports s_prv_tready]
set_output_delay {*}$outside -min 0.0 [get_ports s_prv_tready]

# memory self-test
# The chip's test controller may sit across the die, so the self-test's start and results take the current-frame
# port's budget. mbist_start loads its pin register and mbist_done and mbist_fail leave registers, so each side is
# one wire and one flip-flop.
set_input_delay {*}$outside -max 3.1 [get_ports mbist_start]
set_input_delay {*}$outside -min 0.0 [get_ports mbist_start]
set mbist_outputs [get_ports {mbist_done mbist_fail[*]}]
set_output_delay {*}$outside -max 3.1 $mbist_outputs
set_output_delay {*}$outside -min 0.0 $mbist_outputs

# macros' test port
# The macros' Liberty has no timing check on A_BIST_EN, so its path from each strip stage is bounded here to one
# period. The controller leaves two cycles without an access on each side of a change, as the macro requires, so
# one period is enough.
set_max_delay 6.25 -ignore_clock_latency -to [get_pins */A_BIST_EN]

# scan ports
# The chains carry nothing in this mode, so the scan ports take the budget of the adjacent stream ports here and
# their own in shift.
set_input_delay {*}$outside -max 2.5 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 2.5 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# reset
# rst_n is asserted asynchronously and reaches only the two synchronizer stages in this mode. Its delay is bounded
# without clock latency to half a period, and removal is the synchronizer's job.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
