# ----------------------------------------------------------------------------
# settings.tcl  Flow settings of alc_cluster by stage
# ----------------------------------------------------------------------------

set flow_mode          func

# ============================================================================
# Floorplan
# ============================================================================
set fp_utilization     0.56
set fp_aspect          1.3
set fp_core_size       {}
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

# ============================================================================
# Placement
# ============================================================================
set gpl_density        0.65
set gpl_seed           1
set repair_buffer      sg13g2_buf_4
set mode_ports         {scan_en test_mode}
set repair_setup_margin 0.0
set dpl_max_displace   40
