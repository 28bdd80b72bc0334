# Small partition for the floorplan check

set utilization 0.32
set utilization_tolerance 0.02
set aspect_ratio 1.6
set aspect_tolerance 0.25
set core_margin_sites 16
set core_margin_rows 2
set data_sram_master sram_wide
set check_sram_master sram_narrow
set data_sram_pattern {^u_data(\d+)[./]}
set check_sram_pattern {^u_check(\d+)[./]}
set north_row_orientation R0
set south_row_orientation MX
set sram_halo 2.0
set sram_clearance 10.0
set capture_pattern {capture_data* capture_check*}
set pin_layer Metal4
set supply_pin_layer TopMetal1
set min_routing_layer Metal2
set max_routing_layer Metal5
set scan_chains 4
