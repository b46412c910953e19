# outline
set aspect_ratio 1.6
set aspect_tolerance 0.01
set notch_width_share 0.40
set notch_height_share 0.45
set notch_tolerance 0.01

# The outline is sized at RTL freeze for 62% of the L with the routed cell
# area, so the placed design, before the tree and repair, lies below it.
set utilization_ceiling 0.62
set utilization_target 0.62
set physical_cells {sg13g2_fill_* sg13g2_decap_* *tap*}

# keep-out over the notch
set notch_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}

# port groups by side of the outline
set pin_sides {
    notch_west {cur_*}
    south {ref_*}
    west {out_* reg_* tck tms tdi tdo trst_n scan_* test_mode clk rst_n}
}

# SRAM groups: instance pattern, count, the direction that the pins of each
# row face from south to north, and the core edge that the lowest row lies on
set sram_groups {
    reference {*slot*_ref_*} 6 {north} south
    current {*slot*_cur_*} 6 {south} {}
    histogram {*hist*} 4 {north south} {}
}

# A row along an edge leaves less than a channel to the core edge. A pin edge
# needs a channel of at least min_channel in front of it.
set sram_row_edge_limit 10.0
set min_channel 80.0

# scan
set scan_chains 16
set scan_clocks {clk reg_clk}
set flop_cells {sg13g2_df* sg13g2_sdf*}
set scan_cells {sg13g2_sdf*}
set clock_gate_cells {sg13g2_slgcp_* sg13g2_lgcp_*}
# first stage of sync2 and reset_sync
set first_stage_pattern {(^|\.)meta(\\?\[[0-9]+\\?\])?(\$|$)}

# layers
set top_signal_layer Metal5
set supply_layers {Metal5 TopMetal1 TopMetal2}
