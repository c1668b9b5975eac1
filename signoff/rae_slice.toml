# ==============================================================================
# rae_slice.toml : sign-off configuration of the slice
# ==============================================================================

include = "signoff/rae_slice.limits.toml"
design  = "designs/rae_slice.json"

[files]
synth = "build/rae_slice/synth/rae_slice.v"
def   = "build/rae_slice/final/rae_slice.def"
gds   = "build/rae_slice/final/rae_slice.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rae_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rae_slice_shift.sdc"]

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

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 4.0
