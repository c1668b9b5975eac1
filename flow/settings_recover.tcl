# ==============================================================================
# settings_recover.tcl : settings of the power recovery stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Floors
# ------------------------------------------------------------------------------
# Each endpoint's floor is the stage's optimism against sign-off at that
# endpoint plus a guard. The guard covers what the sign-off of one level does
# not see: flat timing reads paths across the slice's edge up to 5.0 ps worse
# than the slice's view (run 025), and the top's worst path 12.5 ps worse than
# its sign-off. Each guard is twice that.
set recover_setup_guard_ps(rae_slice) 10
set recover_setup_guard_ps(rae)       25
set recover_hold_guard_ps(rae_slice)  10
set recover_hold_guard_ps(rae)        10

# Setup margin of the stage against sign-off, judged at the 2,000 worst
# endpoints. The stage times on sign-off's own parasitics.
set recover_margin_ps 0

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Flavours from fastest to slowest, by the suffix of the cell name
set recover_flavours {SL L R}

# Port paths stay as released: at the slice so that its timing views, and
# with them the top's budgets, stay as signed off, and at the top because
# sign-off times its outputs from another reference register (up to 93.6 ps
# apart from the stage, run 026).
set recover_keep_port_paths(rae_slice) 1
set recover_keep_port_paths(rae)       1

# Cells swapped between two updates of the timing
set recover_chunk  1000
set recover_passes 3
