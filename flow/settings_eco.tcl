# ==============================================================================
# settings_eco.tcl : settings of the functional ECO on the top
# ==============================================================================

# ------------------------------------------------------------------------------
# Timing of the ECO stage
# ------------------------------------------------------------------------------
# The ECO stage is timed on the sign-off's own parasitics, so it is held to
# the sign-off with no margin.
set eco_margin_ps          0
