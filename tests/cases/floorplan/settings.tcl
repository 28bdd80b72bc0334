# Small partition for the floorplan check

set utilization 0.32
set utilization_tolerance 0.02
set aspect_ratio 1.6
set aspect_tolerance 0.25
set core_margin_sites 16
set core_margin_rows 2
set sram_halo 2.0
set data_sram_orientation R0
set check_sram_orientation MX
set pin_layer Metal4
set supply_pin_layer TopMetal1
set min_routing_layer Metal2
set max_routing_layer Metal5
set scan_chains 4
