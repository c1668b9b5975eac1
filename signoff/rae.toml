# ==============================================================================
# rae.toml : sign-off configuration of the top level
# ==============================================================================

include = ["signoff/rae.limits.toml", "signoff/rae_power.toml"]
design  = "designs/rae.json"

[files]
synth = "build/rae/synth/rae.v"
def   = "build/rae/final/rae.def"
gds   = "build/rae/final/rae.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/rae_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rae_shift.sdc"]

# ------------------------------------------------------------------------------
# Hardened slice and memories
# ------------------------------------------------------------------------------
[[macro]]
name   = "rae_slice"
report = "build/signoff-run/rae_slice/report.json"
lef    = "build/rae_slice/views/rae_slice.lef"
gds    = "build/rae_slice/final/rae_slice.gds"
lib    = { slow = "build/rae_slice/views/rae_slice_SS.lib", typical = "build/rae_slice/views/rae_slice_TT.lib", fast = "build/rae_slice/views/rae_slice_FF.lib" }

[[macro]]
name  = "fakeram_256x128"
model = ["rtl/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

# ------------------------------------------------------------------------------
# Reset
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan mode the synchronizer is bypassed and rst_n acts as a synchronous reset held by the tester"

[[crossing]]
scheme = "synchroniser"
from   = ["rst_n"]
modes  = ["func"]
reason = "asynchronous reset pin, released through the two-stage synchronizer"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops, chains and lockup latches are put in after placement"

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
