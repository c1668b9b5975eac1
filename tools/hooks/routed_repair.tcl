# ==============================================================================
# routed_repair.tcl : timing and hold repair on the routed database
# ==============================================================================
# Each round repairs on extracted wires, routes the changed nets again and is
# undone if it lost. Hold comes in a second call, in which every buffer
# outside the hold list is barred.
repair_routed_timing -extract_args $::extract_args -skip_hold -more_rounds \
    -setup_margin $::eco_setup_margin \
    -design_args [list -slew_margin $::eco_slew_margin_pct]

begin_hold_repair
repair_routed_timing -extract_args $::extract_args \
    -setup_margin $::eco_setup_margin -hold_margin $::eco_hold_margin \
    -design_args [list -slew_margin $::eco_slew_margin_pct]
end_hold_repair 7_eco
