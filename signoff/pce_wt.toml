# ==========================================================================
# pce_wt.toml : sign-off configuration of the wide-trie derivative
# ==========================================================================

include = "signoff/pce_wt.limits.toml"
design  = "design_wt.json"

# The run whose activity gives power; the idle run takes -D workload=test=idle.
# A power run on the placement takes -D def=build/pce_wt/place/pce.def.
# A run is named after its plusargs, and the cases folder by its last part.
[vars]
workload = "test=workload"
def      = "build/pce_wt/final/pce.def"

# --------------------------------------------------------------------------
# Built views
# --------------------------------------------------------------------------
[files]
synth = "build/pce_wt/synth/pce.v"
def   = "$def"
gds   = "build/pce_wt/final/pce.gds"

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
# The kit ships no usable model of the rule SRAM, so all three use the own
# models. The trie levels are the 256 x 128 SRAMs, the action SRAM the
# 256 x 64 one.
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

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

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------
# One feed point for each bump of the chip's 40 um grid, on the M9 strap of
# its net nearest the bump's centre, as scripts/feed_points.py writes them.
# Power counts over the workload window, after the table load.
[power]
workload = "$workload,cases=wt"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"
sources.VDD = [["M9", 23.76, 22.16], ["M9", 61.56, 22.16], ["M9", 104.76, 22.16], ["M9", 142.56, 22.16], ["M9", 180.36, 22.16], ["M9", 223.56, 22.16], ["M9", 261.36, 22.16], ["M9", 23.76, 62.16], ["M9", 61.56, 62.16], ["M9", 104.76, 62.16], ["M9", 142.56, 62.16], ["M9", 180.36, 62.16], ["M9", 223.56, 62.16], ["M9", 261.36, 62.16], ["M9", 23.76, 102.16], ["M9", 61.56, 102.16], ["M9", 104.76, 102.16], ["M9", 142.56, 102.16], ["M9", 180.36, 102.16], ["M9", 223.56, 102.16], ["M9", 261.36, 102.16], ["M9", 23.76, 142.16], ["M9", 61.56, 142.16], ["M9", 104.76, 142.16], ["M9", 142.56, 142.16], ["M9", 180.36, 142.16], ["M9", 223.56, 142.16], ["M9", 261.36, 142.16]]
sources.VSS = [["M9", 42.66, 42.16], ["M9", 80.46, 42.16], ["M9", 123.66, 42.16], ["M9", 161.46, 42.16], ["M9", 204.66, 42.16], ["M9", 242.46, 42.16], ["M9", 42.66, 82.16], ["M9", 80.46, 82.16], ["M9", 123.66, 82.16], ["M9", 161.46, 82.16], ["M9", 204.66, 82.16], ["M9", 242.46, 82.16], ["M9", 42.66, 122.16], ["M9", 80.46, 122.16], ["M9", 123.66, 122.16], ["M9", 161.46, 122.16], ["M9", 204.66, 122.16], ["M9", 242.46, 122.16], ["M9", 42.66, 162.16], ["M9", 80.46, 162.16], ["M9", 123.66, 162.16], ["M9", 161.46, 162.16], ["M9", 204.66, 162.16], ["M9", 242.46, 162.16]]

# --------------------------------------------------------------------------
# Planted faults
# --------------------------------------------------------------------------
# The first nine break the wide rows: the level staging registers, the row
# write, the quarter read and the high half's compares and codes. The next
# six break the SRAM clock gates, the trie skip or the register levers, and
# the last twelve one part of the fragment rule. Each is named with a run
# that catches it.

# Row write leaves the staging register loaded
[[fault]]
patch = "tests/faults/wt_staging_kept.patch"
fails = "bench:run/test=staging,cases=wt"

# One staging register for a translator's three levels
[[fault]]
patch = "tests/faults/wt_staging_shared.patch"
fails = "bench:run/test=staging,cases=wt"

# Row written with a zero high half
[[fault]]
patch = "tests/faults/wt_high_zeroed.patch"
fails = "bench:run/test=staging,cases=wt"

# Row also written by the high-half write
[[fault]]
patch = "tests/faults/wt_write_at_high.patch"
fails = "bench:run/test=staging,cases=wt"

# Trie read ignores bit 82
[[fault]]
patch = "tests/faults/wt_read_quarter.patch"
fails = "bench:run/test=config,cases=wt"

# High-half tails compared at the low half's shift
[[fault]]
patch = "tests/faults/wt_second_shift.patch"
fails = "bench:run/test=leaves,cases=wt"

# Guard-miss code and the children's code swapped
[[fault]]
patch = "tests/faults/wt_guard_codes_swapped.patch"
fails = "bench:run/test=leaves,cases=wt"

# Last level ignores a leaf's high half
[[fault]]
patch = "tests/faults/wt_last_level_high.patch"
fails = "bench:run/test=leaves,cases=wt"

# Zero high half decoded as an extension, seen by a slice case as it stands
[[fault]]
patch = "tests/faults/wt_zero_high_extension.patch"
fails = "bench:run/test=workload,cases=wt"

# Action gate misses the configuration access
[[fault]]
patch = "tests/faults/lp_action_gate_access.patch"
fails = "bench:run/test=config,cases=wt"

# Last trie level gated one slot late
[[fault]]
patch = "tests/faults/lp_trie_gate_late.patch"
fails = "bench:run/test=prefixes,cases=wt"

# Action SRAM gated on a miss
[[fault]]
patch = "tests/faults/lp_action_gate_miss.patch"
fails = "bench:run/test=workload,cases=wt"

# Last trie level decodes a skipped entry
[[fault]]
patch = "tests/faults/lp_trie_skipped_entry.patch"
fails = "bench:run/test=leaves,cases=wt"

# Configuration data register loaded by lookups
[[fault]]
patch = "tests/faults/lp_config_data_gate.patch"
fails = "bench:run/test=config,cases=wt"

# Trie entry loaded by the walk bit of the lookup before
[[fault]]
patch = "tests/faults/lp_trie_entry_gate.patch"
fails = "bench:run/test=prefixes,cases=wt"

# Source port decode misses bit 6
[[fault]]
patch = "tests/faults/lp_source_port_decode.patch"
fails = "bench:run/test=fragment,cases=wt"

# Destination port decode one bit high
[[fault]]
patch = "tests/faults/lp_destination_port_decode.patch"
fails = "bench:run/test=fragment,cases=wt"

# Candidate 13 bypasses its gate
[[fault]]
patch = "tests/faults/lp_candidate_gate.patch"
fails = "bench:run/test=fragment,cases=wt"

# Gate decodes the neighbour's port fields
[[fault]]
patch = "tests/faults/lp_candidate_neighbour.patch"
fails = "bench:run/test=fragment,cases=wt"

# Fragment flag taken from the R8 key
[[fault]]
patch = "tests/faults/lp_fragment_flag_stage.patch"
fails = "bench:run/test=fragment,cases=wt"

# Rule bit written by every table write
[[fault]]
patch = "tests/faults/lp_write_enable_table.patch"
fails = "bench:run/test=fragment,cases=wt"

# Rule bit written by control reads
[[fault]]
patch = "tests/faults/lp_write_enable_read.patch"
fails = "bench:run/test=fragment,cases=wt"

# Rule bit written from data bit 2
[[fault]]
patch = "tests/faults/lp_write_data_bit.patch"
fails = "bench:run/test=fragment,cases=wt"

# Rule bit written from the R8 field
[[fault]]
patch = "tests/faults/lp_write_data_stage.patch"
fails = "bench:run/test=fragment,cases=wt"

# Rule bit not reset
[[fault]]
patch = "tests/faults/lp_rule_reset.patch"
fails = "bench:run/test=fragment,cases=wt"

# Control read returns the packet's bit 3
[[fault]]
patch = "tests/faults/lp_read_back.patch"
fails = "bench:run/test=fragment,cases=wt"

# Gate blocks wildcard-port rules instead
[[fault]]
patch = "tests/faults/lp_gate_polarity.patch"
fails = "bench:run/test=fragment,cases=wt"
