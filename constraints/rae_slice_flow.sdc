# =============================================================================
# rae_slice_flow.sdc : slice, placement and clock tree
# =============================================================================

# The layout is built against the functional constraints with scan_en left
# free, so that the shift paths between flops get hold repair as well. Shift
# mode itself needs nothing more: its 5 ns clock runs on the same tree.
source [file join [file dirname [info script]] rae_slice_func.sdc]
unset_case_analysis [get_ports scan_en]

# scan_en changes only in shift mode, where the shift SDC times it against
# the 5 ns clock. Here it keeps its hold check at the core clock, and its
# setup check gets five core periods (4.5 ns), within one shift period.
set_multicycle_path -setup 5 -from [get_ports scan_en]
set_multicycle_path -hold  4 -from [get_ports scan_en]

# -----------------------------------------------------------------------------
# Clock before the tree
# -----------------------------------------------------------------------------
# Sign-off derates every clock path by 5 % early and late, and a path gets no
# credit for the part of the tree that its launch and capture flops do not
# share. Until the tree is built the clock is ideal, so the setup uncertainty
# carries 10 % of the insertion delay (229 ps at SS) on top of the 27 ps.
#
# The SRAMs hold each input 50 ps after the clock, 55 ps with their 10 %
# derate. With the 8 ps uncertainty and the 5 ps that hold repair keeps, less
# a flop's clock to output of about 30 ps at FF, an input fed straight from a
# flop gets 38 ps of hold delay cells at FF, which take about 2.5 times as
# long at SS. That 95 ps is added to the setup uncertainty at the SRAMs'
# clock pins, which capture only.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set clock_insertion_ps 229
    set setup_uncertainty_ps [expr {27 + 0.10 * $clock_insertion_ps}]
    set_clock_uncertainty -setup $setup_uncertainty_ps [get_clocks clk]

    set sram_hold_delay_ps [expr {round(2.5 * (1.10 * 50 + 8 + 5 - 30))}]
    set_clock_uncertainty -setup [expr {$setup_uncertainty_ps + $sram_hold_delay_ps}] \
        [get_pins {*.u_macro/clk}]
} else {
    # A pin's uncertainty outlives the clock when the constraints are read
    # again after the tree, so it is taken off here.
    unset_clock_uncertainty -setup [get_pins {*.u_macro/clk}]
}
