# ==========================================================================
# config.mk : layout flow settings of the 28-candidate derivative, pce_c28
# ==========================================================================

# The derivative starts from the power-recovered slice's settings, which
# stay as they are, and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lp/config.mk)

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The derivative's path classes after global routing split the rule data,
# read-back and tree crossing between the band and the seventh rule SRAM.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/c28/path_classes.tcl

# Sign-off's hold at the key inputs came out 2 ps under the flow's own
# figure at the fast corner, so the repair after routing keeps a wider
# margin.
export ROUTE_HOLD_MARGIN = 10
