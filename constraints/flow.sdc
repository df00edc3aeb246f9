# ==========================================================================
# flow.sdc : functional clock with scan enable free, for layout
# ==========================================================================

# scan_en stays free, so the clock gates pass the clock in the timer and the
# scan hops get hold repair at the functional clock.
set clock_period 909
source constraints/clock.sdc
source constraints/ports.sdc
