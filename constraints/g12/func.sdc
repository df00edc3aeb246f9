# ==========================================================================
# func.sdc : 1.2 GHz grade, functional mode
# ==========================================================================

set clock_period 833
source constraints/g12/clock.sdc

# Scan shift is off in functional mode. This stops every scan path and holds
# each clock gate's test enable low.
set_case_analysis 0 [get_ports scan_en]

source constraints/g12/ports.sdc
