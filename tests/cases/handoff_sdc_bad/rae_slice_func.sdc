# =============================================================================
# rae_slice_func.sdc : slice constraints with the reference pin of FF
# =============================================================================
# The slice's functional constraints with the reference pin that sign-off
# picks at FF. Timed at SS, the check must find port slack that differs from
# the project's SDC at SS.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode holds scan_en low, so the scan inputs of the flops carry no data.
set_case_analysis 0 [get_ports scan_en]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
# The slice's timing views are written with SDC_VIEWS set, because the view
# writer would otherwise add the clock driver's delay to every arc.
if {![info exists ::env(SDC_VIEWS)]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
}
# A far-row slice drives its outputs across the near row on M7 to the first
# buffer below it, about 145 um: 42 to 59 fF in sign-off's extraction of the
# top (run 012), so every output is sized for 64 fF.
set_load 64 [all_outputs]
# At 32 fF the far row's outputs reached 363 ps at SS at their loads
# (limit 320 ps), so the slice's own edge is kept sharp.
set_max_transition 150 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05
# The SRAMs have a typical view only, which is derated by 10% at every corner.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeram*]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# Every slice port is driven by, or drives, a register in the spine of the
# top. The figures are derived in Putney-RAE Timing Constraints, section 5.
set outside [list -clock clk -reference_pin [get_pins {u_iot.gen_chain[2].buffer_q[299]$_DFF_P_/CLK}]]

set_input_delay  {*}$outside -max 320 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 20  [all_inputs -no_clocks]
set_output_delay {*}$outside -max 215 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
