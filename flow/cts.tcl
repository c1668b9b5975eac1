# ==============================================================================
# cts.tcl : clock tree, timing and hold repair
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 4_place

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------
set_wire_rc -clock -layer M5
clock_tree_synthesis -buf_list [read_list [tech CLOCK_CELLS]] -root_buf [lindex [read_list [tech CLOCK_CELLS]] 0]
set_propagated_clock [all_clocks]

# The port budgets follow the tree, so the constraints are read again once it
# is built.
set ::clock_tree_built 1
read_constraints flow
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design
repair_timing -setup
unset_dont_use [read_list [tech HOLD_CELLS]]
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew
report_stage 5_cts
save_stage 5_cts
