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
# The timer sees an extraction only once it is read back from SPEF. Without
# that the stage's reports were timed with no wires at all.
set extract_args [list -ext_model_file [tech RCX_RULES]]
set spef $build_dir/7_eco.spef
extract_parasitics {*}$extract_args
write_spef $spef
read_spef $spef
report_stage 7_eco_before

# The repair of a routed database is a command of the layout tool. Without
# its hook the routed database is kept as it is.
flow_hook routed_repair
check_antennas

save_stage 7_eco
extract_parasitics {*}$extract_args
write_spef $spef
read_spef $spef
report_stage 7_eco
