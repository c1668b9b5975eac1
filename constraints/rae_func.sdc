# =============================================================================
# rae_func.sdc : top level, functional mode
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Functional mode: rae_clock_mux selects clk and rst_n passes through rae_sync.
set_case_analysis 0 [get_ports scan_mode]
# scan_clk reaches only the deselected input of rae_clock_mux.
set_case_analysis 0 [get_ports scan_clk]
# Functional mode holds scan_en low, so the scan inputs of the flops carry no data.
set_case_analysis 0 [get_ports scan_en]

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
# Interface budgets
# -----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

proc port_budget {direction budget ports} {
    upvar 1 outside outside
    set_${direction}_delay {*}$outside -max $budget $ports
    set_${direction}_delay {*}$outside -min 0       $ports
}

# Request
port_budget input  410 [get_ports {req_valid req_data[*]}]
port_budget output 410 [get_ports req_ready]

# Response
port_budget input  365 [get_ports rsp_ready]
port_budget output 365 [get_ports {rsp_valid rsp_data[*]}]

# AXI write address, data and response
port_budget output 455 [get_ports {axi_awvalid axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awsize[*]
                                   axi_awburst[*] axi_awlock axi_awcache[*] axi_awprot[*] axi_awqos[*]}]
port_budget input  455 [get_ports axi_awready]
port_budget output 455 [get_ports {axi_wvalid axi_wdata[*] axi_wstrb[*] axi_wlast}]
port_budget input  455 [get_ports axi_wready]
port_budget input  455 [get_ports {axi_bvalid axi_bid[*] axi_bresp[*]}]
port_budget output 455 [get_ports axi_bready]

# AXI read address and data
port_budget output 455 [get_ports {axi_arvalid axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arsize[*]
                                   axi_arburst[*] axi_arlock axi_arcache[*] axi_arprot[*] axi_arqos[*]}]
port_budget input  455 [get_ports axi_arready]
port_budget input  455 [get_ports {axi_rvalid axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast}]
port_budget output 455 [get_ports axi_rready]

# Invalidation
port_budget input  455 [get_ports {inv_valid inv_addr[*]}]
port_budget output 455 [get_ports inv_ready]

# The scan ports carry no data in this mode and are held to half the period.
port_budget input  455 [get_ports scan_in[*]]
port_budget output 455 [get_ports scan_out[*]]

# -----------------------------------------------------------------------------
# Scan data
# -----------------------------------------------------------------------------
# scan_en is held low in this mode, so the scan flops, lockup latches and
# slices never take their scan data inputs, and their setup to clk is not
# checked. The equivalence check of the placed netlist against the RTL, with
# scan_en and scan_mode held low, proves that these inputs reach no register.
# Hold stays checked: the shift mode runs the same tree and needs it.
set scan_data [get_pins -quiet {*/SI scan_lockup_*/D u_slice_*/scan_in[*]}]
if {[llength $scan_data] > 0} {
    set_false_path -setup -to $scan_data
}

# -----------------------------------------------------------------------------
# Reset
# -----------------------------------------------------------------------------
# rst_n is asynchronous and its only register is the first stage of rae_sync.
# It is bounded to one period from the pin instead of being timed to clk, and
# it has no hold check, because the synchronizer absorbs any arrival time and
# the gated ports below fall with the interconnect already in reset. The zero
# input delay only gives the path a launch clock, without which its endpoint
# counts as unconstrained.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# rst_n also gates each valid and ready output through one AND gate. That
# path keeps the port's output budget, so a fall of the pin reaches the port
# within 909 ps less that budget (454 ps for AXI). Its paths from registers
# stay timed to clk as above.
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n] -to [get_ports {req_ready rsp_valid inv_ready
    axi_awvalid axi_wvalid axi_bready axi_arvalid axi_rready}]
