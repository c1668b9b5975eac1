# ==============================================================================
# place.tcl : global placement, scan stitch, repair, legalization
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 3_scan_swap

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------
# scan_en is held at 0 and left alone until its tree is built by location,
# so that placement neither buffers it nor chases its paths.
set scan_enable_net [get_nets [[[$block findBTerm scan_en] getNet] getName]]
set_dont_touch $scan_enable_net
set_case_analysis 0 [get_ports scan_en]

global_placement -timing_driven -density $place_density

unset_case_analysis [get_ports scan_en]
unset_dont_touch $scan_enable_net

# ------------------------------------------------------------------------------
# Scan chains by location
# ------------------------------------------------------------------------------
source [file dirname [info script]]/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Electrical repair and legalization
# ------------------------------------------------------------------------------
estimate_parasitics -placement
repair_design -slew_margin $slew_margin_pct

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------
report_worst_slack -max > $build_dir/reports/4_place_before_repair.rpt
report_tns            >> $build_dir/reports/4_place_before_repair.rpt
repair_timing -setup -setup_margin $place_margin_ps

detailed_placement
improve_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
estimate_parasitics -placement
report_stage 4_place

# Functional view: the scan enable held low, as in the functional mode
set_case_analysis 0 [get_ports scan_en]
report_worst_slack -max  > $build_dir/reports/4_place_func.rpt
report_tns              >> $build_dir/reports/4_place_func.rpt
unset_case_analysis [get_ports scan_en]

save_stage 4_place
