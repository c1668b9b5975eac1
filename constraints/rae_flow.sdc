# =============================================================================
# rae_flow.sdc : top level, placement and clock tree
# =============================================================================

# The layout is built against the functional constraints with scan_en left
# free, so that the shift paths between flops get hold repair as well. Shift
# mode needs nothing more, because scan_clk drives the same tree behind
# rae_clock_mux. scan_mode stays at 0 so that no input selects the clock.
source [file join [file dirname [info script]] rae_func.sdc]
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$outside -max 455 [get_ports scan_en]
set_input_delay {*}$outside -min 0   [get_ports scan_en]

# scan_en changes only in shift mode, where the shift SDC times it against
# scan_clk at 5 ns. Here it keeps its hold check at the core clock, and its
# setup check gets five core periods (4.5 ns), within one shift period.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]
