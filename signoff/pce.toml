# ==========================================================================
# pce.toml : sign-off configuration of the base revision
# ==========================================================================

include = "signoff/pce.limits.toml"
design  = "design.json"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/pce/synth/pce.v"
def   = "build/pce/final/pce.def"
gds   = "build/pce/final/pce.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# --------------------------------------------------------------------------
# Macros
# --------------------------------------------------------------------------
# The kit ships no usable model of the rule SRAM, so both use the own models.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------
# The parser's flops abut the key pins; the action block is about 60 um east.
[[timing.port]]
name   = "clk"
driver = "BUFx8_ASAP7_75t_L"

[[timing.port]]
name   = "key_*"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name    = "res_*"
load_ff = 12

[[timing.port]]
name   = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name    = "scan_*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# --------------------------------------------------------------------------
# Budgets outside the locked ones
# --------------------------------------------------------------------------
# Reset and scan get half the cycle outside in both modes; key and result
# keep their functional budgets in shift mode.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.4545]

[[timing.port]]
name     = "rst_n"
modes    = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name     = "key_*"
modes    = ["shift"]
input_ns = [0.0, 0.410]

[[timing.port]]
name      = "res_*"
modes     = ["shift"]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.4545]
output_ns = [0.0, 0.4545]

[[timing.port]]
name      = "scan_*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement"
