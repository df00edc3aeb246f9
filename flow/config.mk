# ==========================================================================
# config.mk : layout flow settings of the pce slice
# ==========================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PROJECT_BUILD ?= $(PROJECT_ROOT)/build/pce

# --------------------------------------------------------------------------
# Design
# --------------------------------------------------------------------------

export DESIGN_NAME     = pce
export DESIGN_NICKNAME = pce
export PLATFORM        = asap7
export FLOW_VARIANT    = base
export SDC_FILE        = $(PROJECT_ROOT)/constraints/flow.sdc

# Threads and the placer's seed are pinned so that runs repeat.
export NUM_CORES = 8
export OR_SEED   = 1

# --------------------------------------------------------------------------
# Libraries, corners and parasitics
# --------------------------------------------------------------------------

# LVT comes first, so taps, fill and the flow's own buffers are LVT.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

MACRO_NAMES = fakeram_256x64 fakeram7_64x256
MACRO_LIBS  = $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(name).lib)
export ADDITIONAL_LEFS += $(foreach name,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(name).lef)
export ADDITIONAL_LIBS += $(MACRO_LIBS)

# The SRAMs have one typical view, which both corners read.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# Flops must map to DFFHQN, whose scan twin is SDFH. The platform sets this
# list with a plain assignment, so it is overridden here.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# The clock inverters (CKINVDC) stay usable on data paths. The tree is built
# from the BUF cells of CTS_BUF_LIST alone, so none of them belongs to the
# clock network, and the timer treats them as any inverter. With them barred
# (run R10), the worst path through a match net fell from +57.2 to +49.5 ps,
# under the 50 ps kept for the fragment-rule ECO.

export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/parasitics.tcl

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The outline, halos and macro places are computed from the synthesized
# netlist and written beside it.
FLOORPLAN_DIR = $(PROJECT_BUILD)/floorplan
-include $(FLOORPLAN_DIR)/outline.mk

export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(PROJECT_ROOT)/flow/post_floorplan.tcl
export TAPCELL_TCL         = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL             = $(PROJECT_ROOT)/flow/pdn.tcl

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/first_placement.tcl
export POST_GLOBAL_PLACE_TCL         = $(PROJECT_ROOT)/flow/global_placement.tcl
export PRE_DETAIL_PLACE_TCL          = $(PROJECT_ROOT)/flow/spare_padding.tcl

# Spare cells of the fragment-rule change. The spare flops join the C10
# clock gate's net beside the configuration field register that the new
# bit is read back into.
export SPARE_SET        = $(PROJECT_ROOT)/flow/spare_set.txt
export SPARE_TIE        = TIELOx1_ASAP7_75t_R L
export SPARE_TIE_LOADS  = 16
export SPARE_FLOP_GATE  = u_priority.u_c10_gate.u_cell
export SPARE_FLOP_NEAR  = u_slot_c10.config_out[3]

export IO_PLACER_H            = M4
export IO_PLACER_V            = M5
export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
                     BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L

# The SRAMs are left off the tree and hung on it afterwards. Hold at their
# inputs needs their clock at least 33 ps ahead of the registers' at the
# fast corner, and the aim leaves some margin on that.
export PRE_CTS_TCL       = $(PROJECT_ROOT)/flow/sram_clock_detach.tcl
export SRAM_CLOCK_EARLY  = 45
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export SRAM_CLOCK_DELAY  = BUFx2_ASAP7_75t_L

# Timing is repaired in the hook, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(PROJECT_ROOT)/flow/cts_repair.tcl
export LAYOUT_SDC             = $(SDC_FILE)

# The stubs to the SRAMs load some branches, so the registers under them
# come later, and repair keeps a margin of setup for that skew as well as
# for the wires to come.
export SETUP_SLACK_MARGIN = 20
export HOLD_SLACK_MARGIN  = 10

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Signals route on M2 to M7. M8 and M9 carry power alone.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# A detailed route that has not converged after 30 passes is stopped, and
# the stage fails on the violations left.
export DETAILED_ROUTE_END_ITERATION = 30

# Margins of the repair on the extracted routed design
export ROUTE_SETUP_MARGIN = 10
export ROUTE_HOLD_MARGIN  = 5

# Plain filler cells fill the rows once the wires are down. Decap cells
# placed that late can break spacing to the wires.
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L
