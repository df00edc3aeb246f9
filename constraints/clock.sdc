# ==========================================================================
# clock.sdc : core clock, its margins and on-chip variation
# ==========================================================================

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# The chip's clock tree ends in a buffer of moderate drive at the pin.
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so they carry twice the derate. Each
# level links some of the three SRAM views.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]
