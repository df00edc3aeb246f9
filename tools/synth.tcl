# ==========================================================================
# synth.tcl : gatesyn synthesis of the pce slice
# ==========================================================================

# Run inside the layout flow's make, which exports its settings. The output
# folder is the only word on the command line.
set out [lindex $argv 0]
set reports $out/reports
file mkdir $out $reports

set_thread_count $::env(NUM_CORES)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner only. The standard cells come first, since the first library
# sets the time unit, and the SRAM views follow.
read_liberty -dont_use $::env(DONT_USE_CELLS) {*}$::env(SLOW_LIB_FILES)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(VERILOG_FILES)
set_reset_inputs rst_n

# Every register of the source stays under its own name, including those
# that are constant or equal from reset, so that sign-off's check of the
# final netlist against the RTL can pair them.
set_register_policy keep
set_keep_registers

# A register never holds the complement of its source.
set_design_rules -same_polarity

# --------------------------------------------------------------------------
# Layout estimate
# --------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
flow_source $::env(LAYER_PARASITICS_FILE)

# --------------------------------------------------------------------------
# Synthesis
# --------------------------------------------------------------------------

# The SDC sources its common files from the project root and the port
# budget procedures from the sign-off folder.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize -stages $out/stages

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate -path_count 4 > $reports/synth_estimate.txt
report_checks -path_count 20 -group_path_count 20 > $reports/synth_paths.txt
write_netlist $out/pce.v
