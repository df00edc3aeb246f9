# ==========================================================================
# config.mk : layout flow settings of the 28-candidate derivative, pce_c28
# ==========================================================================

# The derivative starts from the power-recovered slice's settings, which
# stay as they are, and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lp/config.mk)
