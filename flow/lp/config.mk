# ==========================================================================
# config.mk : layout flow settings of the power-recovered slice, pce_lp
# ==========================================================================

# The slice starts from the 1.1 GHz slice's settings, which stay as they are,
# and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan. The fragment rule is in the
# netlist, so there are no insertion points of a later change to keep.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# No spare cells. Scan chains are stitched after the first global placement,
# and cells left over a macro column go to its side before legalization.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/lp/global_placement.tcl
export PRE_DETAIL_PLACE_TCL          =
export SPARE_SET                     =
export COLUMN_HALO                   = $(firstword $(MACRO_PLACE_HALO))

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# Each SRAM keeps its own clock gate. The gates leave the net before the tree
# is built and are hung on it afterwards, beside their SRAM's clock pin, so
# that the pin is SRAM_CLOCK_EARLY ps ahead of the registers at the fast
# corner.
export PRE_CTS_TCL  = $(PROJECT_ROOT)/flow/lp/sram_gate_detach.tcl
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/lp/cts_repair.tcl

# SRAMs that stay late on the tree's upper net go onto a spine of their own,
# driven from the clock port's net by this buffer beside the root.
export SRAM_CLOCK_SPINE = BUFx24_ASAP7_75t_L

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# After global routing, the setup paths at the slow corner are sorted by
# class into the reports (grt_path_classes.txt), with the flow's
# constraints and the global route's parasitics. The SRAM gates' enables
# are a class of their own.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/lp/path_classes.tcl
export PATH_CLASSES_STAGE    = grt
export PATH_CLASSES_LIMIT    = 50
