# ==========================================================================
# config.mk : layout flow settings of the 1.2 GHz speed grade, pce_g12
# ==========================================================================

# The grade starts from the 1.1 GHz grade's settings, which stay as they are,
# and changes only what is set below.
include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../config.mk)

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export SDC_FILE = $(PROJECT_ROOT)/constraints/g12/flow.sdc

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

# The spare set comes from the grade's own mapping of the fragment rule.
export SPARE_SET = $(PROJECT_ROOT)/flow/g12/spare_set.txt

# Cells that global placement leaves over a macro column are taken to its
# side before legalization (flow/column_sides.tcl).
export POST_GLOBAL_PLACE_TCL = $(PROJECT_ROOT)/flow/g12/global_placement.tcl
export COLUMN_HALO           = $(firstword $(MACRO_PLACE_HALO))

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# After global routing, the setup paths at the slow corner are sorted by
# class into the reports (grt_path_classes.txt), with the flow's
# constraints and the global route's parasitics.
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/path_classes.tcl
export PATH_CLASSES_STAGE    = grt
export PATH_CLASSES_LIMIT    = 50
