# ==============================================================================
# settings_r14.tcl : release 1.4 settings on top of each level's own
# ==============================================================================

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# The slice of release 1.4 starts placement at 75.9% in its frozen outline,
# and repair at placement rebuffered 285 of its 853 input nets with the first
# load up to 120 um from the pin. The timing view then limited req_data[222]
# to a 242 ps edge, which the top's 160 um net to the far row could not meet
# (271 ps at sign-off, 254 ps with a BUFx24 driver). Every input gets a
# buffer within 20 um of its pin.
if {$level eq "rae_slice"} {
    set port_buffer_max_um 20
}

# ------------------------------------------------------------------------------
# Routed repair
# ------------------------------------------------------------------------------
# With the inputs buffered at their pins, the hold cells behind them drive the
# long wires inside. Sign-off read 325 ps at fill_data_q[424]/D behind
# hold19964 against the 320 ps limit, where the routed repair, which reads
# slew within 7.1 % of sign-off, had left it. The slice's routed repair keeps
# 10 % in hand.
if {$level eq "rae_slice"} {
    set eco_slew_margin_pct 10
}

# ------------------------------------------------------------------------------
# Top: far-row outputs
# ------------------------------------------------------------------------------
# The slice of release 1.4 drives its outputs later and with longer wires
# inside. u_slice_3/wr_addr[15] crossed the near row and its gap to a load
# 130 um aside, 277 um of wire that can hold no buffer, and read 336 ps at
# SS against the 320 ps limit (run 027). A far-row output whose nearest load
# lies 80 um or more from the point below its pin where the net leaves the
# near row gets a buffer there (flow/cts.tcl): 24 outputs in the build of
# run 028. At 50 um, in a trial build before it, 134 buffers stood along the
# near row's lower edge, where its own pins leave, and the global route
# crowded there to 157 %.
if {$level eq "rae"} {
    set far_row_exit_um 80
}

# ------------------------------------------------------------------------------
# Top: supply mesh
# ------------------------------------------------------------------------------
# Sign-off loads each slice's whole current at its centre, and with the
# slice of release 1.4 at 45.1 mW the drop there reached 2.28 % (VDD, at
# u_slice_5) against 2.0 % (run 027). The M8 straps, which carry the current
# from that point to the M9 straps, stand at a 6 um pitch in place of 10 um.
# M8 carries no signal at the top, and its straps are already at the largest
# width that the kit allows (2 um), so the pitch is what can change; 1 um
# stays between the rails. M7, a signal layer over the slices, is unchanged.
if {$level eq "rae"} {
    set pdn_m8_pitch 6.0
}
