# ==========================================================================
# flow.sdc : 1.2 GHz grade, functional clock with scan enable free, for layout
# ==========================================================================

# scan_en stays free, so the clock gates pass the clock in the timer and the
# scan hops get hold repair at the functional clock.
set clock_period 833
source constraints/g12/clock.sdc
source constraints/g12/ports.sdc
