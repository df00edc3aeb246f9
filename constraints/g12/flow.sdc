# ==========================================================================
# flow.sdc : 1.2 GHz grade, functional clock with scan enable free, for layout
# ==========================================================================

# scan_en stays free, so the clock gates pass the clock in the timer and the
# scan hops get hold repair at the functional clock.
set clock_period 833
source constraints/g12/clock.sdc
source constraints/g12/ports.sdc

# --------------------------------------------------------------------------
# Reserve for the fragment-rule revision
# --------------------------------------------------------------------------

# The revision is a metal-only change on this layout. It puts a gate pair on
# each match net, whose loads are the first priority level's registers, and
# a select pair before C10 configuration bit 3, which it reads back. Those
# registers get a larger setup uncertainty here, so that the layout keeps
# the slack that the revision spends. The functional constraints, which
# sign-off reads, have none of it.
set_clock_uncertainty -setup [expr {27 + 50}] [get_pins {u_priority.g_level1[*].stored_*/CLK}]
set_clock_uncertainty -setup [expr {27 + 60}] [get_pins {u_slot_c10.config_out[3]$_DFF_P_/CLK}]
