# ==============================================================================
# droute.tcl : detailed route
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 6_groute
limit_far_row_nets

global_route
# A wire across a slice can only run on M7, and the router's later passes
# rip up too little of it to move it to a free track, so shorts there stay.
# A second call starts again from the standing wires with wide passes.
detailed_route -droute_end_iter 8 -verbose 1
detailed_route -output_drc $build_dir/reports/7_droute_drc.rpt -verbose 1
check_antennas

save_stage 7_droute
