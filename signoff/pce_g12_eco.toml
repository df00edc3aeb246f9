# ==========================================================================
# pce_g12_eco.toml : sign-off configuration of the 1.2 GHz grade's revision
# ==========================================================================

name    = "pce_g12_eco"
include = "signoff/pce_g12.limits.toml"
design  = "build/pce_g12_eco/design.json"

# The run whose activity gives power; the idle run takes -D workload=test=idle.
# A run is named after its plusargs, and the cases folder by its last part.
[vars]
workload = "test=workload"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
# The netlist is the patched RTL's synthesis, the reference of equivalence.
[files]
synth = "build/pce_g12_eco/synth/pce.v"
def   = "build/pce_g12_eco/final/pce.def"
gds   = "build/pce_g12_eco/final/pce.gds"

# --------------------------------------------------------------------------
# Frozen base
# --------------------------------------------------------------------------
# A metal-only change: the base's cells, fill included, stay in their places,
# and only signal wires on M1 to M7 change. M8 and M9 carry power alone, and
# V7 joins them to the M7 straps. The new bit is a spare flop that the base
# already has on the C10 clock leaf.
[frozen]
start  = "build/pce_g12/final/pce.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]

# At most 400 cells are added or moved, and a metal-only change adds or
# moves none
[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_moved"
max    = 400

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
# The base's feed points, since the grid is frozen. Power counts over the
# workload window of the revision's own cases.
[power]
workload = "$workload,cases=cases"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["M9", 23.76, 22.16], ["M9", 61.56, 22.16], ["M9", 104.76, 22.16], ["M9", 142.56, 22.16], ["M9", 180.36, 22.16], ["M9", 223.56, 22.16], ["M9", 23.76, 62.16], ["M9", 61.56, 62.16], ["M9", 104.76, 62.16], ["M9", 142.56, 62.16], ["M9", 180.36, 62.16], ["M9", 223.56, 62.16], ["M9", 23.76, 102.16], ["M9", 61.56, 102.16], ["M9", 104.76, 102.16], ["M9", 142.56, 102.16], ["M9", 180.36, 102.16], ["M9", 223.56, 102.16], ["M9", 23.76, 142.16], ["M9", 61.56, 142.16], ["M9", 104.76, 142.16], ["M9", 142.56, 142.16], ["M9", 180.36, 142.16], ["M9", 223.56, 142.16]]
sources.VSS = [["M9", 42.66, 42.16], ["M9", 80.46, 42.16], ["M9", 123.66, 42.16], ["M9", 161.46, 42.16], ["M9", 204.66, 42.16], ["M9", 42.66, 82.16], ["M9", 80.46, 82.16], ["M9", 123.66, 82.16], ["M9", 161.46, 82.16], ["M9", 204.66, 82.16], ["M9", 42.66, 122.16], ["M9", 80.46, 122.16], ["M9", 123.66, 122.16], ["M9", 161.46, 122.16], ["M9", 204.66, 122.16]]

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# Each patch breaks one part of the fragment rule in the patched copy, which
# the fragment run must catch. The patches name the 1.1 GHz revision's copy,
# so a script plants them in this revision's own.

# Source port decode misses bit 6
[[fault]]
name  = "eco_source_port_decode"
build = "bash tests/faults/plant.sh tests/faults/eco_source_port_decode.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Destination port decode one bit high
[[fault]]
name  = "eco_destination_port_decode"
build = "bash tests/faults/plant.sh tests/faults/eco_destination_port_decode.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Candidate 13 bypasses its gate
[[fault]]
name  = "eco_candidate_gate"
build = "bash tests/faults/plant.sh tests/faults/eco_candidate_gate.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Gate decodes the neighbour's port fields
[[fault]]
name  = "eco_candidate_neighbour"
build = "bash tests/faults/plant.sh tests/faults/eco_candidate_neighbour.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Fragment flag taken from the R8 key
[[fault]]
name  = "eco_fragment_flag_stage"
build = "bash tests/faults/plant.sh tests/faults/eco_fragment_flag_stage.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Rule bit written by every table write
[[fault]]
name  = "eco_write_enable_table"
build = "bash tests/faults/plant.sh tests/faults/eco_write_enable_table.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Rule bit written by control reads
[[fault]]
name  = "eco_write_enable_read"
build = "bash tests/faults/plant.sh tests/faults/eco_write_enable_read.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Rule bit written from data bit 2
[[fault]]
name  = "eco_write_data_bit"
build = "bash tests/faults/plant.sh tests/faults/eco_write_data_bit.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Rule bit written from the R8 field
[[fault]]
name  = "eco_write_data_stage"
build = "bash tests/faults/plant.sh tests/faults/eco_write_data_stage.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Rule bit not reset
[[fault]]
name  = "eco_rule_reset"
build = "bash tests/faults/plant.sh tests/faults/eco_rule_reset.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Control read returns the packet's bit 3
[[fault]]
name  = "eco_read_back"
build = "bash tests/faults/plant.sh tests/faults/eco_read_back.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"

# Gate blocks wildcard-port rules instead
[[fault]]
name  = "eco_gate_polarity"
build = "bash tests/faults/plant.sh tests/faults/eco_gate_polarity.patch build/pce_g12_eco"
fails = "bench:run/test=fragment,cases=cases"
