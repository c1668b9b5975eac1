# =============================================================================
# rae_shift.sdc : top level, scan shift mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold  8  [get_clocks scan_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan mode: rae_clock_mux selects scan_clk and rst_n bypasses rae_sync.
set_case_analysis 1 [get_ports scan_mode]
# clk reaches only the deselected input of rae_clock_mux.
set_case_analysis 0 [get_ports clk]
# Shift mode holds scan_en high, so every flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]
# The tester holds rst_n inactive through the shift. The reset paths end on
# D pins, which no flop loads while scan_en is high. The same constant holds
# open the AND gates from rst_n to the valid and ready outputs, so the pin has
# no path to a port in this mode.
set_case_analysis 1 [get_ports rst_n]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -late  -net_delay  1.05

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

set_input_delay  {*}$outside -max 2500 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]
