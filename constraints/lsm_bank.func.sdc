# lsm_bank, functional mode

source [file join [file dirname [info script]] lsm_bank.budget.tcl]

# Clock
create_clock -name clk -period 8.70 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Scan held off in functional operation
set_case_analysis 0 [get_ports scan_en]

# Drivers, loads, fanout and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Request link
set_input_delay {*}$outside -max [bank_budget request_input] [get_ports req_*]
set_input_delay {*}$outside -min 0.0 [get_ports req_*]

# Injection positions
set_input_delay {*}$outside -max [bank_budget inject_input] [get_ports inject_pos*]
set_input_delay {*}$outside -min 0.0 [get_ports inject_pos*]

# Synchronized reset
set_input_delay {*}$outside -max [bank_budget reset_input] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Response link
set_output_delay {*}$outside -max [bank_budget response_output] [get_ports rsp_*]
set_output_delay {*}$outside -min 0.0 [get_ports rsp_*]

# Scan chains
set_input_delay {*}$outside -max [bank_budget scan_input] [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max [bank_budget scan_output] [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]
