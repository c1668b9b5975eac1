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

# -----------------------------------------------------------------------------
# Clock and inputs before the tree
# -----------------------------------------------------------------------------
# Sign-off derates every clock path by 5 % early and late, and a path gets no
# credit for the part of the tree that its launch and capture flops do not
# share. On a port path the reference pin is that other end. Until the tree is
# built the clock is ideal, so the setup uncertainty carries 10 % of the
# insertion delay (512 ps at SS) on top of the 27 ps.
#
# For hold at FF the same derates put the capture flop of an input 10 % of
# 307 ps after its reference pin, so every input path gets hold delay cells
# for that, the 8 ps uncertainty and the 5 ps that hold repair keeps, about
# 44 ps at FF. Those cells are about 2.5 times as slow at SS, so each input's
# setup budget carries 109 ps more before the tree.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set clock_insertion_ps    512
    set clock_insertion_ff_ps 307
    set_clock_uncertainty -setup [expr {27 + 0.10 * $clock_insertion_ps}] [get_clocks clk]

    set hold_delay_ps [expr {round(2.5 * (0.10 * $clock_insertion_ff_ps + 8 + 5))}]
    foreach {budget ports} {
        410 {req_valid req_data[*]}
        365 {rsp_ready}
        455 {axi_awready axi_wready axi_bvalid axi_bid[*] axi_bresp[*] axi_arready
             axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast inv_valid inv_addr[*]}
    } {
        set_input_delay {*}$outside -max [expr {$budget + $hold_delay_ps}] [get_ports $ports]
    }
}
