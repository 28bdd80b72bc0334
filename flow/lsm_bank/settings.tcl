# lsm_bank layout settings

# Outline
set utilization 0.52
set utilization_tolerance 0.02
set aspect_ratio 2.0
set aspect_tolerance 0.25
set core_margin_sites 16
set core_margin_rows 2

# SRAMs
# Pair 1 (row bit 9 high) is the north row and pair 0 the south row, each a
# data SRAM with its check SRAM east of it.
set data_sram_master RM_IHPSG13_1P_512x64_c2_bm_bist
set check_sram_master RM_IHPSG13_1P_512x16_c2_bm_bist
set data_sram_pattern {^u_data(\d+)[./]}
set check_sram_pattern {^u_check(\d+)[./]}
set north_row_orientation R0
set south_row_orientation MX
set sram_halo 10.0
set sram_gap 20.0

# Channel and clearances
set capture_pattern {capture_data* capture_check*}
set sram_clearance 100.0

# Pins
set pin_file lsm_bank.pins
set pin_layer Metal4
set pin_end_margin 40.0

# Grid
set supply_pin_layer TopMetal1
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
set sram_strap_width 2.0
set sram_strap_pitch 20.0

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Placement
set place_density 0.40
set scan_chains 4
set scan_band 20.0
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Spare islands: every function cell must lie within 150 um (Manhattan) of
# one, and cells move a little after the islands are placed.
set spare_pitch 140.0
# Cells this far apart belong to one cluster when the islands are shared out
set spare_cluster_gap 30.0
set spare_sample 10.0
# Checked on the placed and the final layout
set spare_reach 150.0
set spare_area_limit 0.04

# Clock tree
# The SRAMs are clocked about 1.0 ns ahead of the flops. The cells ahead of
# the flop tree make up what the tree's own latency leaves short.
set cts_cluster_size 8
set flop_clock_delay_cells {sg13g2_buf_16}
set sram_clock_buffer sg13g2_buf_16
set sram_clock_advance 1.0
set sram_clock_tolerance 0.15

# Timing repair
set repair_corners {slow fast}
set hold_margin 0.1
set routed_setup_margin 0.2
set routed_slew_margin 25
set routed_cap_margin 15
# Input transition limit of the SRAMs' data, mask and address pins in their
# slow Liberty, and the buffer that drives a slow SRAM input net
set sram_input_slew 0.5952
set sram_input_buffer sg13g2_buf_4

# Routing stages
set routing_adjustment 0.3
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Decap cells take the free sites, since the rows hold most of the die and
# the kit's global Activ density needs their diffusion (50% of a decap_8
# against 37% of a fill_8). Gaps narrower than a decap get fill cells.
set row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
