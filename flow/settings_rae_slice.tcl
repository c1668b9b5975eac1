# ==============================================================================
# settings_rae_slice.tcl : slice floorplan and flow settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set design_top            rae_slice
set start_utilization     0.62
set aspect_ratio          1.57
set core_margin           1.08
# Outline frozen with the limits, from the 62% starting utilization of the
# netlist at RTL freeze
set die_outline           {209.088 133.920}
set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set pin_side              south

# Macros: instance pattern, orientation, slot from the west edge. Slots are
# packed west to east, each SRAM pair facing the channel between them.
set macro_halo            2.16
set macro_row_halo        2.16
set macro_back_gap        2.16
set macro_layout {
    u_tag.u_macro       MY
    u_data_0.u_macro    R0
    u_data_1.u_macro    MY
    u_data_2.u_macro    R0
    u_data_3.u_macro    MY
    u_replay.u_macro    R0
}

# Port groups from west to east along the south edge, in bit order
set pin_groups {
    fill          {fill_valid fill_tag fill_error fill_data}
    line_read     {rd_valid rd_ready rd_line rd_tag}
    request       {req_valid req_ready req_data}
    control       {clk rst_n scan_en scan_in scan_out cfg_replay_enable cfg_flush idle}
    response      {rsp_valid rsp_ready rsp_data}
    invalidation  {inv_valid inv_ready inv_line}
    write         {wr_valid wr_ready wr_addr wr_data wrsp_valid wrsp_error}
}
set pin_layers            {M5 M3}
set pin_step              0.108
set pin_group_gap         1.728

# ------------------------------------------------------------------------------
# Rows, taps, routing layers
# ------------------------------------------------------------------------------
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25
set signal_layers         {M2 M6}
set clock_layers          {M4 M6}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set pdn_pin_layer         M6
set pdn_m5_width          0.12
set pdn_m5_spacing        0.072
set pdn_m5_pitch          5.4
set pdn_m5_offset         0.300
set pdn_m6_width          0.288
set pdn_m6_spacing        0.096
set pdn_m6_pitch          5.4
set pdn_m6_offset         0.513

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
set scan_chains           8
set lockup_cell           DLLx1_ASAP7_75t_R
set sync_first_stage      *sync.stage_1*
set scan_enable_buffer    BUFx6f_ASAP7_75t_R
set scan_enable_trunk     BUFx12f_ASAP7_75t_R
set scan_out_buffer       BUFx6f_ASAP7_75t_R
set scan_enable_fanout    24
# Chains are ordered again by clock tree leaf once the tree is built
set scan_order_by_leaf    1

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density         0.66
# Stage margins: repair at each stage aims this far above zero. With the
# allowances of the flow SDC, the stage's slack less sign-off's at the 95th
# percentile of the 2,000 worst endpoints was 34.7 ps after placement,
# 28.7 ps after the tree and -1.1 ps after global routing (run 017, build
# S8). Builds of one flow moved these by up to 30 ps, so the placement and
# clock tree margins stay more than that above the 95th percentile less the
# 15 ps allowed. Global routing needs none. The placement margin was raised
# from 60 ps when a build on the layer tables refitted on run 023 put the
# 95th percentile at 76.4 ps (94.95% of endpoints within 15 ps): those ends
# are clock-gate enables and output ports, timed at placement against an
# ideal clock that reaches the gates earlier once the tree is built, which
# no repair at placement moves. At 80 ps the same layout reads 97.9%.
set place_margin_ps       80
set cts_margin_ps         46
set groute_margin_ps      0

# Setup repair after placement only mends paths below the margin: area
# recovery there spent the slack that the placement margin counted on.
set post_place_repair     {-skip_size_down -skip_vt_swap -skip_buffer_removal}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
# Hold is repaired on the extracted wires with 5 ps in hand: sign-off read an
# input port 1.9 ps short at SS where the routed repair saw it met (run 012),
# and flat timing reads hold inside a block some picoseconds worse than the
# block alone.
set eco_hold_margin       5

# The slice's routed repair reads every one of the 2,000 worst endpoints at
# least 2.7 ps worse than sign-off (median 15.3 ps), and the slew of its port
# nets within 7.1 % (run 021), so it needs no slew margin.
set eco_slew_margin_pct   0
