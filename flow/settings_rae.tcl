# ==============================================================================
# settings_rae.tcl : top floorplan and flow settings
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
set design_top            rae
set core_margin           1.08
set spine_height          54.0
set column_channel        6.48
set row_channel           8.64
set slice_edge_gap        2.16
set slice_master          rae_slice
set scan_flop_map         {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set pin_side              south

# Slice instance and its place: column from the west, row from the spine
set slice_layout {
    u_slice_0  0 0
    u_slice_1  1 0
    u_slice_2  2 0
    u_slice_3  0 1
    u_slice_4  1 1
    u_slice_5  2 1
}
set macro_halo            2.16
set macro_row_halo        2.16

set pin_layers            {M5 M3}
set pin_step              0.216
set pin_group_gap         2.16
set pin_end_margin        20.0

# ------------------------------------------------------------------------------
# Rows, taps, routing layers
# ------------------------------------------------------------------------------
set tap_cell              TAPCELL_ASAP7_75t_R
set tap_distance          25
set signal_layers         {M2 M7}
set clock_layers          {M4 M7}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------
set pdn_pin_layer         M9
set pdn_m5_width          0.12
set pdn_m5_spacing        0.072
set pdn_m5_pitch          5.4
set pdn_m5_offset         0.300
set pdn_m6_width          0.288
set pdn_m6_spacing        0.096
set pdn_m6_pitch          5.4
set pdn_m6_offset         0.513
set pdn_m7_width          0.544
set pdn_m7_spacing        0.192
# The M7 pitch is one eleventh of the slice pitch, so every slice meets the
# same V6 columns, the outer ones 5.5 um from the ends of its M6 straps.
set pdn_m7_pitch          19.596
set pdn_m7_offset         8.2
set pdn_m8_width          2.0
set pdn_m8_pitch          10.0
set pdn_m9_width          2.0
# Each bump lands on a group of three M9 straps of its rail
set pdn_m9_group          3
set pdn_m9_group_pitch    5.0
set pdn_bump_offset       10.0
set bump_pitch            50.0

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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density         0.5

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set extra_port_buffers    {scan_clk}

# ------------------------------------------------------------------------------
# Stage margins
# ------------------------------------------------------------------------------
# Each margin keeps the 95th percentile of the stage's slack less sign-off's,
# over the 2,000 worst endpoints, within the 15 ps allowed. The inputs no
# longer set them: with the hold cells trimmed to the margin they stay 60 ps
# or more pessimistic at every stage. The register paths of the spine and
# the slices' outputs do, and at 80 and 60 ps only 82 % of the endpoints
# came within 15 ps after placement and 85 % after the tree (run 020, T3 and
# T5). At 170, 144 and 58 ps build T2 passed at 95.7, 98.8 and 95.3 %.
# Global routing at 75 ps passed at 96.5 % (T6), but its repair left 14 pins
# over the slew limit at sign-off, so it stayed at 58 ps with no room. On the
# layer tables refitted on run 023, 58 ps read 94.95 % after global routing:
# the optimistic ends are the AXI block's wide head, skid and fill registers
# fed over long wires from the slices (the worst read 158 ps better at global
# routing than at sign-off). 66 ps reads 96.3 % on that layout, and stays
# below the 75 ps that broke slew.
set place_margin_ps       170
set cts_margin_ps         144
set groute_margin_ps      66

# Setup repair after placement keeps every threshold voltage and buffer, but
# may size cells down. Kept at their placed size, the loads of the far row's
# outputs broke the 320 ps slew limit at sign-off (11 pins, up to 388 ps).
set post_place_repair     {-skip_vt_swap -skip_buffer_removal}

# ------------------------------------------------------------------------------
# Design rule repair
# ------------------------------------------------------------------------------
# Slew is repaired 25 % inside its limit at placement and clock tree. The
# routed repair has its own margin below. Run 012 had seen 383 ps at 15 %.
set slew_margin_pct       25

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
# Hold is repaired on the extracted wires with 5 ps in hand: sign-off read
# three input ports up to 1.3 ps short at FF where the routed repair saw them
# met (run 012).
set eco_hold_margin       5

# The routed repair reads long wires faster than sign-off does on the same
# layout, because sign-off's extraction hangs the coupling of a whole wire
# segment on its far node while the repair's spreads it along the wire. On
# the layout of run 019 the repair's setup slack was at most 36.9 ps better
# over the 2,000 worst sign-off endpoints, and its slew 37 % lower at the 95th
# percentile of nets above 192 ps at sign-off (run 021).
set eco_setup_margin      37
set eco_slew_margin_pct   37

# ------------------------------------------------------------------------------
# Far row
# ------------------------------------------------------------------------------
# The far row's outputs cross the near row on M7, about 145 um from the slice
# pin to the spine. Routes that jogged 45 to 51 um aside reached 235 um and a
# 355 ps edge at SS against the 320 ps limit (run 012), so the router is asked
# to keep each of these nets within this length.
set far_row_max_length_um 175

# The far row's input nets keep to M4 to M7. Left to the router, a net into
# u_slice_4/req_data[255] ran mostly on M2 and M3 and read 350 ps of slew at
# sign-off against 320 ps (run 018).
set far_row_input_layers  M4-M7
