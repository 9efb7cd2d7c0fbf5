# ----------------------------------------------------------------------------
# settings.tcl  Flow settings of alc_cluster by stage
# ----------------------------------------------------------------------------

set flow_mode          merged

# ============================================================================
# Floorplan
# ============================================================================
# Outline frozen at the speed synthesis of RF_DEPTH 20: cells 392,854 um2
# and SRAMs 296,931 um2 over 56% give 1,231,759 um2, which at 1.3:1 is
# 1265.40 x 973.40 um, rounded up to whole sites and rows.
set fp_utilization     0.56
set fp_aspect          1.3
set fp_core_size       {1265.76 975.24}
set fp_site            CoreSite
set fp_site_width      0.48
set fp_row_height      3.78
set fp_margin_x        14.88
set fp_margin_y        15.12
set fp_track_pitch_x   0.48
set fp_track_pitch_y   0.42
set fp_signal_layers   {Metal1 Metal2 Metal3 Metal4 Metal5}
set fp_supply_layer    TopMetal1

set async_inputs       {rst_n rst_ring_n}

# ============================================================================
# Macros
# ============================================================================
set macro_cell         RM_IHPSG13_1P_256x32_c2_bm_bist
set macro_arrangement  stacked
set macro_side_gap     20.0
set macro_channel      50.0
set macro_channel_min  40.0
set macro_channel_max  60.0
set macro_halo_x       10.0
set macro_halo_y       5.0

# ============================================================================
# Pins
# ============================================================================
set pin_west_layers    {Metal3}
set pin_south_layers   {Metal2 Metal4}
set pin_length         1.0
set pin_max_tracks     12
set pin_gap            20.0

# ============================================================================
# Power grid
# ============================================================================
set pdn_rail_width     0.44
set pdn_m5_width       1.6
set pdn_m5_pitch       22.68
set pdn_m5_offset      2.98
set pdn_tm1_width      4.0
set pdn_tm1_pitch      100.0
set pdn_tm1_offset     25.0

# ============================================================================
# Scan
# ============================================================================
set scan_twins {
    sg13g2_dfrbp_1   sg13g2_sdfrbp_1
    sg13g2_dfrbp_2   sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port   scan_en
set scan_clk_chains    9
set scan_chain_lanes   4
set scan_chain_max     600
set scan_end_clearance 8
set scan_sync_stage    {\.u_[a-z_]*sync\.first_q($|\$)}

# ============================================================================
# Placement
# ============================================================================
set gpl_density        0.65
set gpl_seed           1
set repair_buffer      sg13g2_buf_4
set mode_ports         {scan_en test_mode}
set repair_setup_margin 0.0
set dpl_max_displace   40

# Input ports that repair after the tree leaves on logic get a buffer again
set port_buffers_late  0

# A reset net with this many pins or more gets a planned tree (0: none)
set reset_tree_min_sinks 0
set reset_tree_fanout    8
set reset_tree_cells     {sg13g2_buf_4 60.0 sg13g2_buf_8 200.0 sg13g2_buf_16}
set layout_dont_use    {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sdfbbp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# ============================================================================
# Clock tree
# ============================================================================
set cts_buffers        {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_leaf_buffers   ""
set cts_root_buffer    sg13g2_buf_16
set cts_cluster_size   8
set cts_cluster_span   250.0
set cts_max_skew       0.10
set cts_ndr            full
set cts_sram_offset    0.60
set cts_sram_reach     300.0
set cts_sram_tap_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_sram_tap_leaves 1
set cts_sram_detour    0
set cts_sram_per_tap   6
set cts_sram_buffer    ""
set cts_sram_buffer_delay 0.0
set hold_margin        0.02
set hold_margin_sram   0.10
set hold_margin_ports  0.08
set sram_clock_pin     A_CLK

# ============================================================================
# Routing
# ============================================================================
set grt_signal_layers  Metal2-Metal5
set grt_clock_layers   Metal4-Metal5
set grt_adjustments    {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
set route_pin_guard    0.0
set antenna_cell       sg13g2_antennanp
set antenna_margin     10
set fill_cells         {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# ============================================================================
# ECO
# ============================================================================
# The kit's extraction rules are nominal. Each corner scales capacitance as
# the final SPEF files do.
set eco_cap_scale      {slow 1.12 fast 0.88}
set eco_fill_scale     1.0
set eco_max_displace   $dpl_max_displace

# A trial layout can be built with smaller hold margins, so that the ECO
# stage meets real misses. Leave both variables unset for the ECO stage and
# for every real build.
if {[info exists ::env(FLOW_HOLD_MARGIN)] && $::env(FLOW_HOLD_MARGIN) ne ""} {
    set hold_margin $::env(FLOW_HOLD_MARGIN)
}
if {[info exists ::env(FLOW_HOLD_MARGIN_SRAM)] && $::env(FLOW_HOLD_MARGIN_SRAM) ne ""} {
    set hold_margin_sram $::env(FLOW_HOLD_MARGIN_SRAM)
}
