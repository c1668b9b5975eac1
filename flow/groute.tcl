# ==============================================================================
# groute.tcl : global route and repair on routed estimates
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 5_cts $repair_corners
set_propagated_clock [all_clocks]
limit_far_row_nets

global_route -verbose -congestion_report_file $build_dir/reports/6_congestion.rpt
flow_hook groute_estimates
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $groute_margin_ps {*}$post_place_repair
detailed_placement
global_route -start_incremental
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 6_groute
save_stage 6_groute
