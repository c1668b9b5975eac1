# ==============================================================================
# settings_eco.tcl : settings of the functional ECO on the top
# ==============================================================================

# ------------------------------------------------------------------------------
# New clock gates
# ------------------------------------------------------------------------------
# A new gate drives its registers without a tree below it, so it takes the
# size that the released tree gave its widest gates.
set eco_clock_gate_master  ICGx4_ASAP7_75t_SL

# ------------------------------------------------------------------------------
# Timing of the ECO stage
# ------------------------------------------------------------------------------
# The ECO stage is timed on the sign-off's own parasitics, so it is held to
# the sign-off with no margin.
set eco_margin_ps          0
