# ==========================================================================
# func.sdc : functional mode, 1.1 GHz
# ==========================================================================

set clock_period 909
source constraints/clock.sdc

# Scan shift is off in functional mode. This stops every scan path and holds
# each clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/ports.sdc
