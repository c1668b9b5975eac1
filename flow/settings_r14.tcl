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
