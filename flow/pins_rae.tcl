# ==============================================================================
# pins_rae.tcl : top pin order along the south edge
# ==============================================================================

# Blocks of groups, west to east. Each group runs from bit 0 westwards to its
# top bit, and each block stands in front of the spine logic that serves it:
# the read arbiter and fill fan-out in the west, the dispatcher, configuration
# and merger in the centre, the write arbiter in the east. The scan outputs
# stand in the east block, below u_slice_5, whose chains end there.
set pin_blocks {
    west {
        axi_r         {axi_rvalid axi_rready axi_rid axi_rresp axi_rlast axi_rdata}
        axi_ar        {axi_arvalid axi_arready axi_arid axi_araddr axi_arlen axi_arsize
                       axi_arburst axi_arlock axi_arcache axi_arprot axi_arqos}
    }
    centre {
        invalidation  {inv_valid inv_ready inv_addr}
        request       {req_valid req_ready req_data}
        control       {clk scan_clk rst_n scan_mode scan_en scan_in}
        response      {rsp_valid rsp_ready rsp_data}
    }
    east {
        scan_out      {scan_out}
        axi_aw        {axi_awvalid axi_awready axi_awid axi_awaddr axi_awlen axi_awsize
                       axi_awburst axi_awlock axi_awcache axi_awprot axi_awqos}
        axi_b         {axi_bvalid axi_bready axi_bid axi_bresp}
        axi_w         {axi_wvalid axi_wready axi_wlast axi_wstrb axi_wdata}
    }
}
