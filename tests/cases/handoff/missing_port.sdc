# lsm_top, functional mode, with a scan input that the block does not have
# (eight chains, scan_in[0] to scan_in[7])
create_clock -name clk -period 8.700000 [get_ports {clk}]
set_clock_uncertainty -setup 0.260000 clk
set_clock_uncertainty -hold 0.050000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay 4.350000 -clock [get_clocks {clk}] -max [get_ports {scan_in[8]}]
set_input_delay 0.000000 -clock [get_clocks {clk}] -min [get_ports {scan_in[8]}]
