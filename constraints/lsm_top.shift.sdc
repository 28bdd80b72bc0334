# lsm_top, scan shift mode

# Clock
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.26 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# Scan enable held high while the chains shift
set_case_analysis 1 [get_ports scan_en]

# Drivers, fanout and derates
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_max_fanout 8 [current_design]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port loads, set before the port delays that count from the clock arrival
set_load 0.010 [get_ports {p0m_* p0c_* p1m_* p1c_* pair_fault*}]
set_load 0.050 [get_ports {reg_* scan_in* scan_out*}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Core ports and pair_fault
set core_inputs [get_ports -filter "direction == input" {p0m_* p0c_* p1m_* p1c_*}]
set core_outputs [get_ports -filter "direction == output" {p0m_* p0c_* p1m_* p1c_* pair_fault*}]
set_input_delay {*}$outside -max 3.50 $core_inputs
set_input_delay {*}$outside -min 0.0 $core_inputs
set_output_delay {*}$outside -max 3.50 $core_outputs
set_output_delay {*}$outside -min 0.0 $core_outputs

# Register port
set register_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$outside -max 4.35 $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max 4.35 $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs

# Scan chains, at the east end beside the register port
set_input_delay {*}$outside -max 4.35 [get_ports scan_in*]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in*]
set_output_delay {*}$outside -max 4.35 [get_ports scan_out*]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out*]

# Asynchronous reset
# rst_n is asserted at any time, so its path to the synchronizer gets a bound
# of half a period instead of a check against the clock.
set_max_delay -ignore_clock_latency 4.35 -from [get_ports rst_n]
# The synchronizer samples the release again, so the pin has no hold check.
set_false_path -hold -from [get_ports rst_n]
