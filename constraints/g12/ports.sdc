# ==========================================================================
# ports.sdc : 1.2 GHz grade, drivers, loads and budgets at the slice's edges
# ==========================================================================

# --------------------------------------------------------------------------
# Drivers and loads
# --------------------------------------------------------------------------

# Key bus
# The parser abuts on the west edge, so its output flops drive the pins over
# a short wire.
set key_ports [get_ports {key_valid key_data[*]}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $key_ports

# Result bus
# The action block lies farther east, about 60 um of wire and one gate input.
set result_ports [get_ports {res_valid res_data[*]}]
set_load 12 $result_ports

# Reset
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports rst_n]

# Scan
# The scan ports run to the chip's test controller through buffers of its own.
set scan_inputs [get_ports {scan_en scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $scan_inputs
set_load 4 $scan_outputs

# --------------------------------------------------------------------------
# Budgets
# --------------------------------------------------------------------------

# Delays count from the mean clock arrival at the registers, so every load
# must be set above this line.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Key bus
set_input_delay {*}$outside -max 410 $key_ports
set_input_delay {*}$outside -min 0 $key_ports

# Result bus
set_output_delay {*}$outside -max 455 $result_ports
set_output_delay {*}$outside -min 0 $result_ports

# Reset
# The chip distributes rst_n as a synchronous signal over a long tree, and
# the slice registers it once beside the pin, so half the cycle is outside.
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
# The test controller owns half the cycle. Each chain starts and ends at a
# flop near its south pin, so the inner half is ample.
set_input_delay {*}$outside -max [expr {0.5 * $clock_period}] $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max [expr {0.5 * $clock_period}] $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
