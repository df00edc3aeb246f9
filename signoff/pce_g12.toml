# ==========================================================================
# pce_g12.toml : sign-off configuration of the 1.2 GHz grade's base
# ==========================================================================

# The grade's own design description (0.833 ns), constraints and flow
# settings. Drivers, loads, macros, scan and feed points are the 1.1 GHz
# grade's, since the grade fills the same slot of the chip.
name    = "pce_g12"
include = "signoff/pce_g12.limits.toml"
design  = "design_g12.json"

# The run whose activity gives power; the idle run takes -D workload=test=idle
[vars]
workload = "test=workload"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/pce_g12/synth/pce.v"
def   = "build/pce_g12/final/pce.def"
gds   = "build/pce_g12/final/pce.gds"

# --------------------------------------------------------------------------
# Modes
# --------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/g12/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/g12/shift.sdc"]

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
# Reset and scan get half the cycle outside in both modes, in func half of
# 0.833 ns; key and result keep their functional budgets in shift mode.
[[timing.port]]
name     = "rst_n"
modes    = ["func"]
input_ns = [0.0, 0.4165]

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
input_ns  = [0.0, 0.4165]
output_ns = [0.0, 0.4165]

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

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# One feed point for each bump of the chip's 40 um grid, on the M9 strap of
# its net nearest the bump's centre, as scripts/feed_points.py writes them.
# Power counts over the workload window, after the table load.
[power]
workload = "$workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["M9", 23.76, 22.16], ["M9", 61.56, 22.16], ["M9", 104.76, 22.16], ["M9", 142.56, 22.16], ["M9", 180.36, 22.16], ["M9", 223.56, 22.16], ["M9", 23.76, 62.16], ["M9", 61.56, 62.16], ["M9", 104.76, 62.16], ["M9", 142.56, 62.16], ["M9", 180.36, 62.16], ["M9", 223.56, 62.16], ["M9", 23.76, 102.16], ["M9", 61.56, 102.16], ["M9", 104.76, 102.16], ["M9", 142.56, 102.16], ["M9", 180.36, 102.16], ["M9", 223.56, 102.16], ["M9", 23.76, 142.16], ["M9", 61.56, 142.16], ["M9", 104.76, 142.16], ["M9", 142.56, 142.16], ["M9", 180.36, 142.16], ["M9", 223.56, 142.16]]
sources.VSS = [["M9", 42.66, 42.16], ["M9", 80.46, 42.16], ["M9", 123.66, 42.16], ["M9", 161.46, 42.16], ["M9", 204.66, 42.16], ["M9", 42.66, 82.16], ["M9", 80.46, 82.16], ["M9", 123.66, 82.16], ["M9", 161.46, 82.16], ["M9", 204.66, 82.16], ["M9", 42.66, 122.16], ["M9", 80.46, 122.16], ["M9", 123.66, 122.16], ["M9", 161.46, 122.16], ["M9", 204.66, 122.16]]
