# ==============================================================================
# eco.tcl : timing repair on the routed database
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 7_droute $repair_corners
set_propagated_clock [all_clocks]
limit_far_row_nets

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
set extract_args [list -ext_model_file [tech RCX_RULES]]
extract_parasitics -for_timing {*}$extract_args
report_stage 7_eco_before

repair_routed_timing -extract_args $extract_args \
    -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
    -design_args [list -slew_margin $slew_margin_pct]
check_antennas

save_stage 7_eco
report_stage 7_eco
