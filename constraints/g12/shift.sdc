# ==========================================================================
# shift.sdc : 1.2 GHz grade, scan shift mode, 100 MHz
# ==========================================================================

# The shift clock is the 1.1 GHz grade's.
set clock_period 10000
source constraints/g12/clock.sdc
source constraints/g12/ports.sdc
