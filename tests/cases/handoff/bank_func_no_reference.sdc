# lsm_bank, functional mode, with every port delay counted from the clock pin
# instead of from the mean clock arrival at the registers
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_input_delay -clock clk -max 3.20 [get_ports req_*]
set_input_delay -clock clk -min 0.0 [get_ports req_*]
set_input_delay -clock clk -max 1.30 [get_ports inject_pos*]
set_input_delay -clock clk -min 0.0 [get_ports inject_pos*]
set_input_delay -clock clk -max 5.35 [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]
set_output_delay -clock clk -max 6.50 [get_ports rsp_*]
set_output_delay -clock clk -min 0.0 [get_ports rsp_*]
set_input_delay -clock clk -max 5.70 [get_ports scan_in*]
set_input_delay -clock clk -min 0.0 [get_ports scan_in*]
set_output_delay -clock clk -max 5.70 [get_ports scan_out*]
set_output_delay -clock clk -min 0.0 [get_ports scan_out*]
