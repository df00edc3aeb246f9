# ==========================================================================
# flow.mk : tool paths and the commands of each stage
# ==========================================================================

# --------------------------------------------------------------------------
# Tools
# --------------------------------------------------------------------------

GATESYN  ?= /usr/local/bin/gatesyn
LAYPNR   ?= /usr/local/bin/laypnr
EQCHECK  ?= /usr/local/bin/eqcheck
OPENROAD ?= /usr/local/bin/openroad
POPPY    ?= /usr/local/bin/poppy

# The four-state simulator for the reset check
FOUR_STATE_SIM ?= $(POPPY) sim

# The gate-level simulator for the scan shift check, with the cells' timing off
NETLIST_SIM ?= $(POPPY) sim -nospecify --threads 4
FLOW_HOME ?= /opt/orfs/flow

THREADS = 8

# The layout flow, with laypnr in place of openroad. This file is also read
# by the flow's make, for the steps below that need its settings.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile -f $(CURDIR)/tools/flow.mk \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) WORK_HOME=$(CURDIR)/$(BUILD)/orfs \
  PROJECT_BUILD=$(CURDIR)/$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  VERILOG_FILES="$(abspath $(RTL))"

# --------------------------------------------------------------------------
# Stage commands, used by the Makefile
# --------------------------------------------------------------------------

# Synthesis writes the netlist, the stages for eqcheck and its reports.
define run_synthesis
	$(LAYOUT_FLOW) pce-gatesyn > $(BUILD)/logs/synth.log 2>&1 || { tail -20 $(BUILD)/logs/synth.log; exit 1; }
	cp $(BUILD)/synth/pce.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(CONSTRAINTS)/flow.sdc $(ORFS_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) do-1_synth > $(BUILD)/logs/synth_odb.log 2>&1 || { tail -20 $(BUILD)/logs/synth_odb.log; exit 1; }
endef

define run_floorplan
	$(LAYOUT_FLOW) do-floorplan > $(BUILD)/logs/floorplan.log 2>&1 || { tail -30 $(BUILD)/logs/floorplan.log; exit 1; }
endef

define run_place
	$(LAYOUT_FLOW) do-place > $(BUILD)/logs/place.log 2>&1 || { tail -30 $(BUILD)/logs/place.log; exit 1; }
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/report.tcl RUN_LOG_NAME_STEM=3_report \
	  > $(BUILD)/logs/place_report.log 2>&1 || { tail -30 $(BUILD)/logs/place_report.log; exit 1; }
endef

# Flow checks, one session for each mode's constraints
define run_checks
	for mode in func shift flow; do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=3_checks_$$mode \
	    CHECK_SDC=$(CURDIR)/$(CONSTRAINTS)/$$mode.sdc > $(BUILD)/logs/checks_$$mode.log 2>&1 \
	    || { grep -h "^check" $(BUILD)/logs/checks_$$mode.log; exit 1; }; \
	  grep -h "^check" $(BUILD)/logs/checks_$$mode.log; \
	done
endef

# Pictures come from openroad, since laypnr draws none, and it reads each
# stage's design as DEF. The first argument names the stage, the placement
# if empty, and a second one asks for a global route's congestion.
define run_pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_FLOW) run OPENROAD_EXE=$(OPENROAD) RUN_SCRIPT=$(CURDIR)/flow/picture.tcl \
	  RUN_LOG_NAME_STEM=$(or $(1),3)_pictures $(if $(1),PICTURE_STAGE=$(1)) $(if $(2),PICTURE_GLOBAL_ROUTE=1) \
	  > $(BUILD)/logs/$(or $(1),place)_pictures.log 2>&1 || { tail -20 $(BUILD)/logs/$(or $(1),place)_pictures.log; exit 1; }
endef

# Timing, clocks and area of a stage, one session for each mode: the stage,
# its database and its parasitics, estimated or extracted
define stage_reports
	for mode in func shift; do \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/stage_report.tcl RUN_LOG_NAME_STEM=$(1)_report_$$mode \
	    STAGE=$(1) STAGE_ODB=$(2) STAGE_PARASITICS=$(3) REPORT_SDC=$(CURDIR)/$(CONSTRAINTS)/$$mode.sdc \
	    > $(BUILD)/logs/$(1)_report_$$mode.log 2>&1 || { tail -20 $(BUILD)/logs/$(1)_report_$$mode.log; exit 1; }; \
	  grep -h "^stage_report" $(BUILD)/logs/$(1)_report_$$mode.log; \
	done
endef

# Clock tree, with the SRAM clocks and the repair in the flow's hooks
define run_cts
	$(LAYOUT_FLOW) do-cts > $(BUILD)/logs/cts.log 2>&1 || { tail -30 $(BUILD)/logs/cts.log; exit 1; }
	$(call stage_reports,cts,4_cts.odb,estimated)
endef

# Global route, which stops on overflow, detailed route, antennas and
# filler cells. The route's own counts go to the reports.
define run_route
	$(LAYOUT_FLOW) do-route > $(BUILD)/logs/route.log 2>&1 || { tail -30 $(BUILD)/logs/route.log; exit 1; }
	{ sed -n '/Final congestion report/,/^Total/p' $(ORFS_LOGS)/5_1_grt.log; \
	  grep -h "GRT-9011\|GRT-0018" $(ORFS_LOGS)/5_1_grt.log; \
	  grep -h "Number of violations\|DRT-0198" $(ORFS_LOGS)/5_2_route.log | tail -2; \
	  grep -h "ANT-000[12]" $(ORFS_LOGS)/5_2_route.log | tail -2; \
	  grep -h "DPL-0001" $(ORFS_LOGS)/5_3_fillcell.log; \
	} | tee $(REPORTS)/route_counts.txt
	grep -h "Number of violations" $(ORFS_LOGS)/5_2_route.log | tail -1 | grep -q "= 0\.$$" \
	  || { echo "route: the detailed route left violations"; exit 1; }
	$(call stage_reports,route,5_route.odb,extracted)
endef

# Global route alone, with the flow's repair after it, for trials. The
# congestion goes to the reports.
define run_grt
	$(LAYOUT_FLOW) do-5_1_grt > $(BUILD)/logs/grt.log 2>&1 || { tail -30 $(BUILD)/logs/grt.log; exit 1; }
	{ sed -n '/Final congestion report/,/^Total/p' $(ORFS_LOGS)/5_1_grt.log; \
	  grep -h "GRT-9011\|GRT-0018" $(ORFS_LOGS)/5_1_grt.log; \
	} | tee $(REPORTS)/grt_counts.txt
endef

# Setup paths by class in a session that loads the slow corner alone.
# Arguments: the flow command, the database, its parasitics, the stage's name
# (the report is PROJECT_BUILD/reports/STAGE_path_classes.txt), the slack
# under which paths are sorted, in ps, and the class script if not the
# slice's.
define run_path_classes
	$(1) run RUN_SCRIPT=$(CURDIR)/$(or $(6),flow/path_classes.tcl) RUN_LOG_NAME_STEM=7_path_classes_$(4) CORNERS=slow \
	  PATH_CLASSES_ODB=$(abspath $(2)) PATH_CLASSES_SPEF=$(abspath $(3)) PATH_CLASSES_SDC=$(CURDIR)/$(CONSTRAINTS)/func.sdc \
	  PATH_CLASSES_STAGE=$(4) PATH_CLASSES_LIMIT=$(5) > $(dir $(abspath $(2)))path_classes_$(4).log 2>&1 \
	  || { tail -20 $(dir $(abspath $(2)))path_classes_$(4).log; exit 1; }
	grep -q "^path_classes: " $(dir $(abspath $(2)))path_classes_$(4).log \
	  || { tail -20 $(dir $(abspath $(2)))path_classes_$(4).log; exit 1; }
endef

# Final database, netlist and DEF, the static drop of the flow's own
# analysis, and the GDS merged by KLayout with the platform's layer map
define run_final
	$(LAYOUT_FLOW) do-final > $(BUILD)/logs/final.log 2>&1 || { tail -30 $(BUILD)/logs/final.log; exit 1; }
	$(LAYOUT_FLOW) do-gds > $(BUILD)/logs/gds.log 2>&1 || { tail -30 $(BUILD)/logs/gds.log; exit 1; }
	grep -q "No orphan cells" $(BUILD)/logs/gds.log
	for ext in odb def v gds spef; do cp $(ORFS_RESULTS)/6_final.$$ext $(BUILD)/final/pce.$$ext; done
	sed -n '/IR report/,/####*$$/p' $(ORFS_LOGS)/6_report.log > $(REPORTS)/final_flow_ir.txt
	$(call stage_reports,final,6_final.odb,extracted)
endef

# Views for the integrating level: a timing view for each corner from a
# session that loads that corner alone, the LEF abstract, and the
# constraints of each mode. The timing views take the flow's constraints,
# which leave scan_en free, so that the chip can time scan_en into the slice.
define run_handoff
	for view in slow fast func shift; do \
	  sdc=$$view; case $$view in slow|fast) sdc=flow; corners=$$view;; *) corners="slow fast";; esac; \
	  $(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl RUN_LOG_NAME_STEM=7_handoff_$$view \
	    CORNERS="$$corners" HANDOFF_VIEW=$$view HANDOFF_SDC=$(CURDIR)/$(CONSTRAINTS)/$$sdc.sdc \
	    > $(BUILD)/logs/handoff_$$view.log 2>&1 || { tail -20 $(BUILD)/logs/handoff_$$view.log; exit 1; }; \
	done
	cp $(BUILD)/final/pce.gds $(BUILD)/final/pce.v $(BUILD)/handoff/
	cp $(REPORTS)/scan_chains.txt $(BUILD)/handoff/pce_scan_chains.txt
endef

# Setup slack through the match nets of a routed database, in a session that
# loads the slow corner alone. Arguments: the flow command, the report and
# the least slack in ps. The flow's run step drops the script's exit status,
# so the verdict is read from the report.
define run_match_slack
	$(1) run RUN_SCRIPT=$(CURDIR)/flow/match_slack.tcl RUN_LOG_NAME_STEM=7_match_slack CORNERS=slow \
	  MATCH_SDC=$(CURDIR)/$(CONSTRAINTS)/func.sdc MATCH_NETS='match[*]' MATCH_MIN=$(3) \
	  MATCH_REPORT=$(abspath $(2)) > $(2).log 2>&1 || { tail -20 $(2).log; exit 1; }
	cat $(2)
	grep -q "^MATCH SLACK PASS" $(2)
endef

# Fragment logic mapped onto the spare types. Arguments: the flow command,
# the module and the netlist to write.
define run_spare_map
	$(1) pce-spare-map SPARE_MAP="$(abspath $(2)) $(abspath $(3)) $(SPARE_MAP_MASTERS)" \
	  > $(3).log 2>&1 || { tail -20 $(3).log; exit 1; }
	grep -h "cells, 0 of them registers" $(3).log
endef

# Clock arrivals of the SRAMs against the registers' mean on a routed
# database, in one session for each corner that loads that corner alone.
# Arguments: the flow command and the report. Each corner must also leave
# its pass line in its own report.
define run_sram_clock_offsets
	rm -f $(2)
	for corner in slow fast; do \
	  report=$(basename $(abspath $(2)))_$$corner.txt; rm -f $$report; \
	  $(1) run RUN_SCRIPT=$(CURDIR)/flow/sram_clock_offsets.tcl RUN_LOG_NAME_STEM=7_sram_clock_offsets_$$corner \
	    CORNERS=$$corner OFFSETS_SDC=$(CURDIR)/$(CONSTRAINTS)/flow.sdc OFFSETS_REPORT=$$report \
	    > $(basename $(2))_$$corner.log 2>&1 || { tail -20 $(basename $(2))_$$corner.log; exit 1; }; \
	  grep -q "^SRAM CLOCK OFFSETS PASS $$corner:" $$report \
	    || { echo "sram-clock-offsets: no pass at $$corner"; tail -n 3 $$report $(basename $(2))_$$corner.log; exit 1; }; \
	  cat $$report >> $(2); \
	done
	grep "^SRAM CLOCK OFFSETS" $(2)
endef

# --------------------------------------------------------------------------
# Equivalence of the placed netlist and the RTL
# --------------------------------------------------------------------------

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below. The scan
# outputs are taken off both designs and scan_en is held low.
EQCHECK_DIR = $(realpath $(BUILD))/eqcheck

# The copy of the netlist keeps scan_out as an inner wire.
define drop_scan_out
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(");", 1)
name, ports = head.split("(", 1)
ports = [port.strip() for port in ports.split(",") if port.strip() != "scan_out"]
body = re.sub(r"\boutput\s+\[7:0\]\s+scan_out;", "wire [7:0] scan_out;", body, count=1)
open(sys.argv[2], "w").write(name + "(" + ",\n    ".join(ports) + ");" + body)
endef
export drop_scan_out

define run_equivalence
	rm -rf $(EQCHECK_DIR) && mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top pce --threads $(THREADS) \
	  $(foreach lib,$(shell $(LAYOUT_FLOW) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES://'),--lib $(lib)) \
	  --remove-port scan_out -o $(EQCHECK_DIR)/in/reference.v --findings $(EQCHECK_DIR)/in/findings.txt \
	  $(RTL) > $(BUILD)/logs/eqcheck_reference.log 2>&1
	$(PYTHON) -c "$$drop_scan_out" $(BUILD)/place/pce.v $(EQCHECK_DIR)/in/netlist.v
	cp -r $(BUILD)/synth/stages $(EQCHECK_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'pce'"; \
	  echo "verilog_design2_top: 'pce'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(shell $(LAYOUT_FLOW) print-SLOW_LIB_FILES | sed 's/^SLOW_LIB_FILES://'),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 600"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQCHECK_DIR)/job.yaml
	(cd $(EQCHECK_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1) || { tail -20 $(EQCHECK_DIR)/run.log; exit 1; }
	grep -h "Verdict" $(EQCHECK_DIR)/run.log
endef

# --------------------------------------------------------------------------
# Steps inside the layout flow's make
# --------------------------------------------------------------------------

# laypnr's own repair on the extracted wires, once detailed routing is done
export POST_DETAIL_ROUTE_TCL = $(CURDIR)/tools/route_repair.tcl

.PHONY: pce-gatesyn
pce-gatesyn:
	$(GATESYN) $(CURDIR)/tools/synth.tcl $(PROJECT_BUILD)/synth

# The fragment logic mapped onto the spare types: SPARE_MAP holds the
# module, the netlist to write and the masters that may be used.
.PHONY: pce-spare-map
pce-spare-map:
	$(GATESYN) $(CURDIR)/tools/spare_map.tcl $(SPARE_MAP)
