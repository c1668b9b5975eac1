# ==============================================================================
# rae_r14.toml : sign-off configuration of the release 1.4 top level
# ==============================================================================

include = ["signoff/rae.limits.toml", "signoff/rae_power.toml"]
design  = "designs/rae_r14.json"

[files]
synth = "build/r14/rae/synth/rae.v"
def   = "build/r14/rae/final/rae.def"
gds   = "build/r14/rae/final/rae.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/r14-source/constraints/rae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r14-source/constraints/rae_shift.sdc"]

# ------------------------------------------------------------------------------
# Hardened slice and memories
# ------------------------------------------------------------------------------
[[macro]]
name   = "rae_slice"
report = "build/r14/signoff-run/rae_slice/report.json"
lef    = "build/r14/rae_slice/views/rae_slice.lef"
gds    = "build/r14/rae_slice/final/rae_slice.gds"
lib    = { slow = "build/r14/rae_slice/views/rae_slice_SS.lib", typical = "build/r14/rae_slice/views/rae_slice_TT.lib", fast = "build/r14/rae_slice/views/rae_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
# The shift mode is not searched for crossings, so the bypass of the
# synchronizer in scan mode needs no entry.
[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The scan stitch rewires each slice's scan inputs into the chains. They
# carry no data in functional mode, where the slice's own equivalence checks
# hold its scan_en at 0, so they are held at 0 here in both netlists: ports
# takes only the level's own ports, and names no pin of an instance.
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0, "u_slice_*/scan_in*" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are put in after placement, and the slices' scan inputs are rewired into the chains"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches of the scan chains, ahead of each slice's chain and of the top's own segment"

# ------------------------------------------------------------------------------
# Fixed and unused interface bits
# ------------------------------------------------------------------------------
# Reads are single 64-byte beats of INCR type at line addresses, writes single
# 8-byte beats at word addresses, and every write of a slice carries AWID
# {slice index, 5'b0}, as the interface specification's AXI usage gives.
[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]",
          "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst", "axi_arlock",
          "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awid[0]", "axi_awid[1]",
          "axi_awid[2]", "axi_awid[3]", "axi_awid[4]", "axi_awlen", "axi_awsize",
          "axi_awburst", "axi_awlock", "axi_wlast"]
reason = "fields that the unit's single-beat line reads and word writes hold fixed"

[[allow]]
what   = "constant_output"
names  = ["rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]",
          "rsp_data[124]", "rsp_data[125]", "rsp_data[126]", "rsp_data[127]"]
reason = "reserved bits 127:120 of the response record, held at zero"

# Write responses are matched by the slice index in BID[7:5] alone, errors are
# told by bit 1 of RRESP and BRESP, every read is one beat, invalidations name
# a 64-byte line, and bits 7:5 and 255:248 of the request record are reserved.
[[allow]]
what   = "unread_input"
names  = ["axi_bid[0]", "axi_bid[1]", "axi_bid[2]", "axi_bid[3]", "axi_bid[4]",
          "axi_bresp[0]", "axi_rresp[0]", "axi_rlast",
          "inv_addr[0]", "inv_addr[1]", "inv_addr[2]", "inv_addr[3]", "inv_addr[4]", "inv_addr[5]",
          "req_data[5]", "req_data[6]", "req_data[7]", "req_data[248]", "req_data[249]",
          "req_data[250]", "req_data[251]", "req_data[252]", "req_data[253]", "req_data[254]",
          "req_data[255]"]
reason = "ID, response and address bits that the unit does not need, and reserved request bits"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# The scan pins sit beside the AXI groups and carry their budget in
# functional mode, where case analysis holds scan_mode and scan_en low.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

# ------------------------------------------------------------------------------
# Coverage
# ------------------------------------------------------------------------------
[[coverage.exclude]]
module = "rae_hash"
text   = ["default: slice"]
reason = "the residue modulo 3 is never 3, so no line address leads to the default item"
