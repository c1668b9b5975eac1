# ==============================================================================
# rae_slice_r14.toml : sign-off configuration of the release 1.4 slice
# ==============================================================================

include = "signoff/rae_slice.limits.toml"
design  = "designs/rae_slice_r14.json"

# The constraint audit walks every one of the 1,156 ports twice, which took
# over an hour on a shared machine.
patience = 6

# The patched sources and the layout of release 1.4
[files]
synth = "build/r14/rae_slice/synth/rae_slice.v"
def   = "build/r14/rae_slice/final/rae_slice.def"
gds   = "build/r14/rae_slice/final/rae_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["build/r14-source/constraints/rae_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["build/r14-source/constraints/rae_slice_shift.sdc"]

# ------------------------------------------------------------------------------
# Memories
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
# The dispatcher sends a slice only fetch-add and compare-swap requests with an
# aligned address, so opcode bits 0, 2 and 3 and address bits 2:0 carry nothing
# here. Bits 7:5 and 255:248 of the request record are reserved.
[[allow]]
what   = "unread_input"
names  = ["req_data[0]", "req_data[2]", "req_data[3]", "req_data[5]", "req_data[6]",
          "req_data[7]", "req_data[8]", "req_data[9]", "req_data[10]", "req_data[248]",
          "req_data[249]", "req_data[250]", "req_data[251]", "req_data[252]",
          "req_data[253]", "req_data[254]", "req_data[255]"]
reason = "opcode and address bits that a slice's requests never vary, and reserved bits"

[[allow]]
what   = "constant_output"
names  = ["rsp_data[120]", "rsp_data[121]", "rsp_data[122]", "rsp_data[123]",
          "rsp_data[124]", "rsp_data[125]", "rsp_data[126]", "rsp_data[127]"]
reason = "reserved bits 127:120 of the response record, held at zero"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in after placement"

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------
# Derived from the top: a spine flop and 400 um of buffered wire leave 320 ps
# of the input cycle, and 215 ps for the output wire and the spine setup.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.020, 0.320]
output_ns = [0.0, 0.215]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.020, 2.5]
output_ns = [0.0, 2.5]

# The outputs carry the far row's wire across the near row at the top.
[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 64.0
