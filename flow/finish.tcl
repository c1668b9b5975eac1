# ==============================================================================
# finish.tcl : fill, final checks and reports
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 7_eco
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# The placer fills each row with cells of the implant of its neighbours, so
# every threshold flavour needs its own fillers and decaps.
set filler_masters {}
foreach flavour {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_masters ${name}_ASAP7_75t_$flavour
    }
}
filler_placement $filler_masters
global_connect
check_placement

save_stage 8_finish
file mkdir $build_dir/final
write_def $build_dir/final/$level.def

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set spef $build_dir/reports/8_finish.spef
extract_parasitics -ext_model_file [tech RCX_RULES]
write_spef $spef
read_spef $spef
report_stage 8_finish
