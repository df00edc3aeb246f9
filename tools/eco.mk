# ==========================================================================
# eco.mk : tool commands of the fragment-rule revision
# ==========================================================================

# The layout flow on the revision's own build tree. The base settings stand,
# and the flow variant keeps the revision's results apart.
ECO_LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(ECO_BUILD)/orfs \
  PROJECT_BUILD=$(CURDIR)/$(ECO_BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  FLOW_VARIANT=eco VERILOG_FILES="$(abspath $(ECO_RTL))"

ECO_RESULTS = $(ECO_BUILD)/orfs/results/asap7/pce/eco
ECO_LOGS    = $(ECO_BUILD)/orfs/logs/asap7/pce/eco

# --------------------------------------------------------------------------
# Synthesis of the patched copy, with the base's script and settings
# --------------------------------------------------------------------------

define run_eco_synthesis
	$(ECO_LAYOUT_FLOW) pce-gatesyn > $(ECO_BUILD)/logs/synth.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }
endef

# --------------------------------------------------------------------------
# Layout change on the routed base
# --------------------------------------------------------------------------

# The change writes the database that the flow's final step reads, with the
# base's constraints beside it, and the final step and the GDS merge follow.
define run_eco_layout
	mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	cp $(ORFS_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/spare_eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_START=$(CURDIR)/$(BUILD)/final/pce.odb ECO_PLAN=$(CURDIR)/$(ECO_BUILD)/layout/plan.tcl \
	  > $(ECO_BUILD)/logs/eco.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/eco.log; exit 1; }
	grep -h "^spare_eco:" $(ECO_BUILD)/logs/eco.log | tee $(ECO_REPORTS)/eco_summary.txt
	grep -h "Number of violations\|DRT-0198" $(ECO_BUILD)/logs/eco.log | tail -2 | tee $(ECO_REPORTS)/route_counts.txt
	grep -h "Number of violations" $(ECO_BUILD)/logs/eco.log | tail -1 | grep -q "= 0\.$$" \
	  || { echo "eco: the detailed route left violations"; exit 1; }
endef

define run_eco_final
	$(ECO_LAYOUT_FLOW) do-6_report > $(ECO_BUILD)/logs/final.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/final.log; exit 1; }
	$(ECO_LAYOUT_FLOW) do-gds > $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -30 $(ECO_BUILD)/logs/gds.log; exit 1; }
	grep -q "No orphan cells" $(ECO_BUILD)/logs/gds.log
	for ext in odb def v gds spef; do cp $(ECO_RESULTS)/6_final.$$ext $(ECO_BUILD)/final/pce.$$ext; done
	for mode in func shift; do \
	  $(ECO_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=final_report_$$mode \
	    STAGE=final STAGE_ODB=6_final.odb STAGE_PARASITICS=extracted REPORT_SDC=$(CURDIR)/$(CONSTRAINTS)/$$mode.sdc \
	    > $(ECO_BUILD)/logs/final_report_$$mode.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/final_report_$$mode.log; exit 1; }; \
	  grep -h "^stage_report" $(ECO_BUILD)/logs/final_report_$$mode.log; \
	done
endef

# --------------------------------------------------------------------------
# Views for the integrating level
# --------------------------------------------------------------------------

# As for the base: one session for each corner's timing view and for each
# mode's constraints, with the LEF abstract from the slow session.
define run_eco_handoff
	for view in slow fast func shift; do \
	  sdc=$$view; case $$view in slow|fast) sdc=flow; corners=$$view;; *) corners="slow fast";; esac; \
	  $(ECO_LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$view \
	    CORNERS="$$corners" HANDOFF_VIEW=$$view HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$$sdc.sdc \
	    > $(ECO_BUILD)/logs/handoff_$$view.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/handoff_$$view.log; exit 1; }; \
	done
	cp $(ECO_BUILD)/final/pce.gds $(ECO_BUILD)/final/pce.v $(ECO_BUILD)/handoff/
	cp $(ECO_REPORTS)/scan_chains.txt $(ECO_BUILD)/handoff/pce_scan_chains.txt
endef
