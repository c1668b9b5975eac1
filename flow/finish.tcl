# ==============================================================================
# finish.tcl : fill, final checks and reports
# ==============================================================================

source [file dirname [info script]]/common.tcl

load_stage 7_droute
set_propagated_clock [all_clocks]

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
global_connect
check_placement

save_stage 8_finish

extract_parasitics -ext_model_file [tech RCX_RULES]
report_stage 8_finish
