# ==============================================================================
# droute.tcl : detailed route
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 6_groute $repair_corners
set_propagated_clock [all_clocks]

global_route
detailed_route -output_drc $build_dir/reports/7_droute_drc.rpt -verbose 1
check_antennas

save_stage 7_droute
