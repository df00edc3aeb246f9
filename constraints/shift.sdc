# ==========================================================================
# shift.sdc : scan shift mode, 100 MHz
# ==========================================================================

set clock_period 10000
source constraints/clock.sdc
source constraints/ports.sdc
