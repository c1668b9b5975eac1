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
