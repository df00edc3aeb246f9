# ==========================================================================
# config.mk : layout flow settings of the derivative, pce_c16
# ==========================================================================

# The derivative starts from the slice's settings, which stay as they are,
# and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk)

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Scan flops are swapped in after the floorplan. There are no insertion
# points of a later change to keep.
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The fragment rule is in the netlist, so the derivative carries no spare
# cells. Scan chains are stitched after the first global placement, and
# cells left over a macro column go to its side before legalization.
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/c16/global_placement.tcl
export PRE_DETAIL_PLACE_TCL          =
export SPARE_SET                     =
export COLUMN_HALO                   = $(firstword $(MACRO_PLACE_HALO))

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# After global routing, the setup paths at the slow corner are sorted by
# class into the reports (grt_path_classes.txt), with the flow's
# constraints and the global route's parasitics.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/c16/path_classes.tcl
export PATH_CLASSES_STAGE    = grt
export PATH_CLASSES_LIMIT    = 50
