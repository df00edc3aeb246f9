# ==========================================================================
# config.mk : layout flow settings of the wide-trie derivative, pce_wt
# ==========================================================================

# The derivative starts from the power-recovered slice's settings, which
# stay as they are, and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../lp/config.mk)

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# The six trie levels are 256 x 128 SRAMs. The action SRAM stays 256 x 64.
MACRO_NAMES += fakeram_256x128

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The slice's grid, with the 256 x 128 SRAMs reached from the M5 straps as
# the others are
export PDN_TCL = $(PROJECT_ROOT)/flow/wt/pdn.tcl

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# The derivative's path classes after global routing follow each trie level
# from its SRAM output to the next level's address and into T7.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/wt/path_classes.tcl
