# lsm_top layout settings

# Outline
set channel_limit 50.0
set north_orientation R0
set south_orientation MX
set partition_halo 2.0
# The core margin keeps the spine's first cells clear of the die edge, where
# the end pins' wires leave on Metal3 and Metal5. The spine's rows are far
# from the north and south edges, so the core needs no margin there.
set core_margin_sites 16
set core_margin_rows 0
# The partitions lie inside the core area, where the top's supply straps are
# drawn, and keep their halo inside it; nothing else needs room between a
# partition and the die edge.

# Spine
# Link wires share the spine's horizontal tracks on Metal3 and Metal5 with
# the top's own logic, so only half of the tracks count as free for them.
set spine_track_share 0.5
set spine_density 0.5
set spine_pin_margin 20.0

# Pins
# The order of the ports on each end of the spine is the pin-order file's,
# flow/lsm_top.pins. They alternate between the two layers, pin_tracks
# horizontal tracks apart on each.
set west_ports {p0m_* p0c_* p1m_* p1c_* pair_fault*}
set east_ports {reg_* rst_n scan_en scan_in* scan_out*}
set pin_layers {Metal3 Metal5}
set pin_tracks 2

# Grid
set supply_pin_layer TopMetal2
set rail_width 0.44
set top_strap_width 2.2
set top_strap_pitch 75.6
# The channel between the partitions holds one pair of straps. The grid
# generator drops a TopMetal1 strap that comes 3 um near a partition's
# TopMetal1 obstruction, and keeps it at 4 um.
set channel_strap_spacing 1.64
set channel_clearance 4.0
set supply_strap_width 5.0
set supply_strap_pitch 100.0

# Routing
set min_routing_layer Metal2
set max_routing_layer Metal5

# Placement
set place_density 0.50
set scan_chains 8
set partition_chains 4
set scan_band 20.0
set lockup_latch sg13g2_dllrq_1
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
# Spare islands, as in the partition
set spare_pitch 140.0
set spare_cluster_gap 30.0
set spare_sample 10.0
set spare_reach 150.0
set spare_area_limit 0.05
# REVISION tie pairs: one a bit, beside the bit's read data register
set revision_bits 16
set revision_tie_name {u_reg_port.g_revision[%d].u_revision_bit.%s}
set revision_register_name {u_reg_port.reg_rdata[%d]}
set tie_pair_gap 5.0
set tie_register_distance 50.0

# Clock tree
# The trunk runs along the middle of the spine from the clock port to the
# middle of the die, where the top's tree and the branches to the partitions'
# clock pins leave it. Cells ahead of the top's tree make up the latency
# inside the partitions, so that their flops and the top's are clocked
# together.
set trunk_buffer sg13g2_buf_8
set trunk_pitch 250.0
set cts_cluster_size 8
set cts_max_skew 0.15
set clock_delay_cell sg13g2_buf_2
set clock_balance_tolerance 0.1
set clock_latency_limit 5.1

# Timing repair
set repair_corners {slow fast}
set hold_margin 0.1
# Buffer between an input port and its logic
set port_buffer sg13g2_buf_2
# The routed setup margin covers the release's 0.10 ns goal, the 0.08 ns by
# which the layout read release 1.6's top better than sign-off, and the
# 0.16 ns that fill took from flat timing, with some room.
set routed_setup_margin 0.45
# Long crossbar nets of the spine had minimum-size drivers at 0.8 to 1.4 ns
# of slew, which fill slows most. After routing every net is repaired to
# this slew, far under the views' limits.
set routed_max_slew 0.5
set routed_slew_margin 25
set routed_cap_margin 15

# Routing stages
set routing_adjustment 0.3
set antenna_cell sg13g2_antennanp
set antenna_margin 30
# Decap cells take the free sites, since the rows hold most of the die and
# the kit's global Activ density needs their diffusion (50% of a decap_8
# against 37% of a fill_8). Gaps narrower than a decap get fill cells.
set row_fill_cells {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
