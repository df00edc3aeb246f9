# ==========================================================================
# Makefile : build stages of the pce slice
# ==========================================================================

# A member of the family other than the 1.1 GHz slice is built with GRADE
# set, from its own design description and settings, in a folder of its own:
# g12 is the 1.2 GHz speed grade, c16 the 16-candidate derivative, lp the
# power-recovered slice, and c28 the 28-candidate and wt the wide-trie
# derivative, both built on lp's sources. Without GRADE, the 1.1 GHz slice.
GRADE ?=
ifeq ($(GRADE),)
LEVEL         = pce
CONSTRAINTS   = constraints
FLOW_CONFIG   = flow/config.mk
FLOW_SETTINGS = flow/config.mk
DESIGN_FILE   = design.json
SPARE_SET_FILE = flow/spare_set.txt
ECO_SETTINGS  = flow/eco_settings.mk
PLACE_HOOKS   =
else ifeq ($(GRADE),g12)
LEVEL         = pce_g12
CONSTRAINTS   = constraints/g12
FLOW_CONFIG   = flow/g12/config.mk
FLOW_SETTINGS = flow/config.mk flow/g12/config.mk
DESIGN_FILE   = design_g12.json
SPARE_SET_FILE = flow/g12/spare_set.txt
ECO_SETTINGS  = flow/g12/eco.mk
PLACE_HOOKS   = flow/g12/global_placement.tcl flow/column_sides.tcl
else ifeq ($(GRADE),c16)
LEVEL         = pce_c16
CONSTRAINTS   = constraints
FLOW_CONFIG   = flow/c16/config.mk
FLOW_SETTINGS = flow/config.mk flow/c16/config.mk
DESIGN_FILE   = design_c16.json
PLACE_HOOKS   = flow/c16/global_placement.tcl flow/column_sides.tcl
FLOORPLAN_SCRIPT = flow/c16/floorplan.py
FLOORPLAN_CHECK_OPTIONS = --rule-srams 4
else ifeq ($(GRADE),lp)
LEVEL         = pce_lp
CONSTRAINTS   = constraints
FLOW_CONFIG   = flow/lp/config.mk
FLOW_SETTINGS = flow/config.mk flow/lp/config.mk
DESIGN_FILE   = design_lp.json
PLACE_HOOKS   = flow/lp/global_placement.tcl flow/column_sides.tcl
else ifeq ($(GRADE),c28)
LEVEL         = pce_c28
CONSTRAINTS   = constraints
FLOW_CONFIG   = flow/c28/config.mk
FLOW_SETTINGS = flow/config.mk flow/c28/config.mk
DESIGN_FILE   = design_c28.json
PLACE_HOOKS   = flow/lp/global_placement.tcl flow/column_sides.tcl
FLOORPLAN_SCRIPT = flow/c28/floorplan.py
FLOORPLAN_CHECK_OPTIONS = --rule-srams 7
else ifeq ($(GRADE),wt)
LEVEL         = pce_wt
CONSTRAINTS   = constraints
FLOW_CONFIG   = flow/wt/config.mk
FLOW_SETTINGS = flow/config.mk flow/wt/config.mk
DESIGN_FILE   = design_wt.json
PLACE_HOOKS   = flow/lp/global_placement.tcl flow/column_sides.tcl
FLOORPLAN_SCRIPT = flow/wt/floorplan.py
else
$(error GRADE=$(GRADE): the members are g12, c16, lp, c28, wt and the default)
endif
FLOORPLAN_SCRIPT ?= flow/floorplan.py
PERIOD_PS := $(shell sed -n 's/^set clock_period \([0-9]*\).*/\1/p' $(CONSTRAINTS)/func.sdc)

# Least lead of each SRAM clock on the registers at FF (ps), which covers the
# hold of the SRAM inputs without hold buffers. Only the power-recovered
# slice and its derivatives are held to it.
ifneq ($(filter $(GRADE),lp c28 wt),)
export OFFSETS_MIN_LEAD = 33
else
unexport OFFSETS_MIN_LEAD
endif

BUILD   = build/$(LEVEL)
REPORTS = $(BUILD)/reports
STAMPS  = $(BUILD)/stamps

RTL = rtl/pce_pkg.sv $(filter-out rtl/pce_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# The derivatives' and the power-recovered slice's sources are those that
# their design descriptions name.
ifneq ($(filter $(GRADE),c16 lp c28 wt),)
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_FILE)"))["files"]))')
endif

.DEFAULT_GOAL := place

PYTHON ?= python3

include tools/flow.mk
include tools/power.mk

ORFS_RESULTS = $(BUILD)/orfs/results/asap7/pce/base
ORFS_REPORTS = $(BUILD)/orfs/reports/asap7/pce/base
ORFS_LOGS    = $(BUILD)/orfs/logs/asap7/pce/base

SHELL = /bin/bash
.SHELLFLAGS = -eo pipefail -c
.ONESHELL:
empty :=
space := $(empty) $(empty)
comma := ,

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

# A stage runs again when the content of its inputs changes, not their dates.
# Each stamp holds a hash of the stage's input files and of the stamp before
# it, and is rewritten only when that hash changes. The new hash goes to a
# file of the shell's own, since both grades' builds read the 1.1 stamps.
define stamp
$(STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(STAMPS)
	cat $(2) $(foreach before,$(4),$(STAMPS)/$(before).sha) | sha256sum > $$@.$$$$
	if cmp -s $$@.$$$$ $$@; then rm $$@.$$$$; else mv $$@.$$$$ $$@; echo "$(1): inputs changed"; fi
endef

SYNTH_INPUTS     = $(RTL) $(wildcard $(CONSTRAINTS)/*.sdc) tools/synth.tcl tools/flow.mk $(FLOW_SETTINGS)
FLOORPLAN_INPUTS = $(BUILD)/synth/pce.v flow/floorplan.py flow/post_floorplan.tcl flow/scan_swap.tcl flow/tapcell.tcl flow/pdn.tcl \
                   flow/parasitics.tcl $(FLOW_SETTINGS) tools/flow.mk
PLACE_INPUTS     = flow/first_placement.tcl flow/spares.tcl flow/spare_anchors.tcl $(SPARE_SET_FILE) flow/scan_stitch.tcl \
                   flow/global_placement.tcl flow/release_cap.tcl flow/spares_follow.tcl flow/spare_padding.tcl flow/report.tcl $(PLACE_HOOKS) $(FLOW_SETTINGS) tools/flow.mk
CHECK_INPUTS     = flow/checks.tcl flow/picture.tcl $(wildcard $(CONSTRAINTS)/*.sdc) tools/flow.mk
CTS_INPUTS       = flow/sram_clock_detach.tcl flow/sram_clock_attach.tcl flow/cts_repair.tcl \
                   flow/stage_report.tcl flow/picture.tcl $(wildcard $(CONSTRAINTS)/*.sdc) $(FLOW_SETTINGS) tools/flow.mk
ROUTE_INPUTS     = flow/stage_report.tcl flow/picture.tcl $(FLOW_SETTINGS) tools/flow.mk
FINAL_INPUTS     = flow/stage_report.tcl flow/picture.tcl $(FLOW_SETTINGS) tools/flow.mk
HANDOFF_INPUTS   = flow/handoff.tcl flow/open_supply_pins.py $(wildcard $(CONSTRAINTS)/*.sdc) tools/flow.mk
ifeq ($(GRADE),c16)
FLOORPLAN_INPUTS += $(FLOORPLAN_SCRIPT)
endif

# The 1.1 GHz slice keeps 50 ps of setup slack through the match nets for
# the fragment-rule revision, aiming 5 ps beyond it, by threshold swaps on
# the routed design. The 1.2 GHz grade keeps it by the setup uncertainty of
# its layout constraints.
ifeq ($(GRADE),)
FINAL_INPUTS += flow/match_reserve.tcl
export PRE_FINAL_REPORT_TCL = $(CURDIR)/flow/match_reserve.tcl
export MATCH_RESERVE        = 50
export MATCH_RESERVE_MARGIN = 5
export MATCH_SDC            = $(CURDIR)/$(CONSTRAINTS)/func.sdc
else
unexport PRE_FINAL_REPORT_TCL MATCH_RESERVE MATCH_RESERVE_MARGIN MATCH_SDC
endif
ifeq ($(GRADE),lp)
CTS_INPUTS += flow/lp/sram_gate_detach.tcl flow/lp/sram_gate_attach.tcl flow/lp/cts_repair.tcl
ROUTE_INPUTS += flow/lp/path_classes.tcl
endif
ifeq ($(GRADE),c28)
FLOORPLAN_INPUTS += $(FLOORPLAN_SCRIPT)
CTS_INPUTS += flow/lp/sram_gate_detach.tcl flow/lp/sram_gate_attach.tcl flow/lp/cts_repair.tcl
ROUTE_INPUTS += flow/lp/path_classes.tcl flow/c28/path_classes.tcl
PATH_CLASSES_SCRIPT = flow/c28/path_classes.tcl
endif
ifeq ($(GRADE),wt)
FLOORPLAN_INPUTS += $(FLOORPLAN_SCRIPT) flow/wt/pdn.tcl
FLOORPLAN_CHECK_OPTIONS = --trie-master fakeram_256x128
SRAM_MASTERS = fakeram7_64x256 fakeram_256x64 fakeram_256x128
leakage: export LEAKAGE_MACROS = $(SRAM_MASTERS)
CTS_INPUTS += flow/lp/sram_gate_detach.tcl flow/lp/sram_gate_attach.tcl flow/lp/cts_repair.tcl
ROUTE_INPUTS += flow/lp/path_classes.tcl flow/wt/path_classes.tcl
PATH_CLASSES_SCRIPT = flow/wt/path_classes.tcl
endif

# The speed grade's and the power-recovered slice's outline, channels,
# macros and pins are those of the 1.1 GHz grade's placed design, which is
# built first.
ifneq ($(filter $(GRADE),g12 lp),)
REFERENCE = build/pce
FLOORPLAN_REFERENCE = --outline-netlist $(REFERENCE)/synth/pce.v --pin-def $(REFERENCE)/place/pce.def
FLOORPLAN_INPUTS += $(REFERENCE)/synth/pce.v $(REFERENCE)/place/pce.def
FLOORPLAN_CHECK_REFERENCE = --reference-def $(REFERENCE)/place/pce.def
HANDOFF_CHECK_REFERENCE = --reference-def $(REFERENCE)/final/pce.def
.PHONY: reference-place
reference-place:
	$(MAKE) --no-print-directory GRADE= place
endif

$(eval $(call stamp,synth,$(SYNTH_INPUTS),,))
$(eval $(call stamp,floorplan,$(FLOORPLAN_INPUTS),$(BUILD)/synth.done $(if $(REFERENCE),reference-place),))
$(eval $(call stamp,place,$(PLACE_INPUTS),$(BUILD)/floorplan.done,floorplan))
$(eval $(call stamp,checks,$(CHECK_INPUTS),$(BUILD)/place.done,place))
$(eval $(call stamp,cts,$(CTS_INPUTS),$(BUILD)/place.done,place))
$(eval $(call stamp,route,$(ROUTE_INPUTS),$(BUILD)/cts.done,cts))
$(eval $(call stamp,final,$(FINAL_INPUTS),$(BUILD)/route.done,route))
$(eval $(call stamp,handoff,$(HANDOFF_INPUTS),$(BUILD)/final.done,final))

.PHONY: FORCE
FORCE:

# Each stage's latest time goes to the reports
start_clock = start=$$(date +%s)
stop_clock = touch $(REPORTS)/stage_times.txt; sed -i '/^$(1) /d' $(REPORTS)/stage_times.txt; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(REPORTS)/stage_times.txt

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: synth floorplan place cts route final handoff checks ci-flow equivalence early floorplan-check reset-x readme-picture ci signoff release clean

synth: $(BUILD)/synth.done
floorplan: $(BUILD)/floorplan.done
place: $(BUILD)/place.done
checks: $(BUILD)/checks.done
cts: $(BUILD)/cts.done
route: $(BUILD)/route.done
final: $(BUILD)/final.done
handoff: $(BUILD)/handoff.done

$(BUILD)/synth.done: $(STAMPS)/synth.sha
	@test -f rtl/pce.sv || { echo "synth: rtl/pce.sv is missing"; exit 1; }
	mkdir -p $(BUILD)/logs $(BUILD)/synth $(REPORTS) $(ORFS_RESULTS)
	$(start_clock)
	$(run_synthesis)
	$(call stop_clock,synth)
	cp $(BUILD)/synth/reports/* $(REPORTS)/
	touch $@

$(BUILD)/floorplan.done: $(STAMPS)/floorplan.sha
	@mkdir -p $(BUILD)/floorplan
	$(start_clock)
	$(PYTHON) $(FLOORPLAN_SCRIPT) --netlist $(BUILD)/synth/pce.v --platform $(FLOW_HOME)/platforms/asap7 \
	  --out $(BUILD)/floorplan $(FLOORPLAN_REFERENCE)
	$(run_floorplan)
	$(call stop_clock,floorplan)
	cp $(BUILD)/floorplan/floorplan.txt $(REPORTS)/floorplan.txt
	touch $@

$(BUILD)/place.done: $(STAMPS)/place.sha
	@mkdir -p $(BUILD)/place
	$(start_clock)
	$(run_place)
	$(call stop_clock,place)
	cp $(ORFS_REPORTS)/scan_chains.txt $(REPORTS)/
	touch $@

$(BUILD)/cts.done: $(STAMPS)/cts.sha
	@mkdir -p $(BUILD)/cts
	$(start_clock)
	$(run_cts)
	$(call stop_clock,cts)
	$(start_clock)
	$(call run_pictures,cts)
	$(call stop_clock,cts_pictures)
	touch $@

$(BUILD)/route.done: $(STAMPS)/route.sha
	@mkdir -p $(BUILD)/route
	$(start_clock)
	$(run_route)
	$(call stop_clock,route)
	$(start_clock)
	$(call run_pictures,route)
	$(call run_pictures,cts,global)
	$(call stop_clock,route_pictures)
	touch $@

$(BUILD)/final.done: $(STAMPS)/final.sha
	@mkdir -p $(BUILD)/final
	$(start_clock)
	$(run_final)
	$(call stop_clock,final)
	$(start_clock)
	$(call run_pictures,final)
	$(call stop_clock,final_pictures)
	touch $@

$(BUILD)/handoff.done: $(STAMPS)/handoff.sha
	@mkdir -p $(BUILD)/handoff
	$(start_clock)
	$(run_handoff)
	$(call stop_clock,handoff)
	touch $@

$(BUILD)/checks.done: $(STAMPS)/checks.sha
	@$(start_clock)
	$(run_checks)
	$(call stop_clock,checks)
	$(start_clock)
	$(run_pictures)
	$(call stop_clock,pictures)
	touch $@

# Global route alone, for trials that are judged before detailed routing
.PHONY: grt path-classes
grt: $(BUILD)/cts.done
	@$(start_clock)
	$(run_grt)
	$(call stop_clock,grt)
	$(call run_pictures,cts,global)
	cat $(REPORTS)/grt_path_classes.txt

# Setup paths of the routed design at the slow corner by class, with the
# functional constraints
path-classes: $(BUILD)/final.done
	$(call run_path_classes,$(LAYOUT_FLOW),$(BUILD)/final/pce.odb,$(BUILD)/final/pce.spef,final,50,$(PATH_CLASSES_SCRIPT))
	cat $(REPORTS)/final_path_classes.txt

# Nets that cross the 28-candidate derivative's east rule column, by group,
# way and layer, from the global route's guides
.PHONY: crossings
crossings: $(BUILD)/route.done
	@test "$(GRADE)" = c28 || { echo "crossings: the 28-candidate derivative's report, make c28-crossings"; exit 1; }
	$(LAYOUT_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/c28/crossings.tcl RUN_LOG_NAME_STEM=5_crossings \
	  CROSSINGS_ODB=$(abspath $(ORFS_RESULTS))/5_1_grt.odb CROSSINGS_STAGE=grt > $(BUILD)/logs/crossings.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/crossings.log; exit 1; }
	grep -q "^crossings: " $(BUILD)/logs/crossings.log || { tail -20 $(BUILD)/logs/crossings.log; exit 1; }
	cat $(REPORTS)/grt_crossings.txt


# --------------------------------------------------------------------------
# Continuous integration
# --------------------------------------------------------------------------

# Synthesis through global placement, then the flow's checks: unconstrained
# endpoints, constraints that match nothing, illegal macros and unconnected
# supplies fail it.
ci-flow: $(BUILD)/checks.done

equivalence: $(BUILD)/place.done
	@$(start_clock)
	$(run_equivalence)
	$(call stop_clock,equivalence)

# Constraints and taps of the placed design, before routing
early: $(BUILD)/place.done
	@$(start_clock)
	signoff run signoff/$(LEVEL).toml --early $(BUILD)/place/pce.def --out build/signoff/early-$(LEVEL)
	$(call stop_clock,early)

# Placed design against the floorplan and scan targets
PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
SRAM_MASTERS ?= fakeram7_64x256 fakeram_256x64
floorplan-check: $(BUILD)/place.done
	$(PYTHON) scripts/check_floorplan.py --def $(BUILD)/place/pce.def --config flow/config.mk \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	    asap7sc7p5t_28_SL_1x_220121a $(SRAM_MASTERS),--lef $(PLATFORM_LEF)/$(lef).lef) \
	  $(FLOORPLAN_CHECK_REFERENCE) $(FLOORPLAN_CHECK_OPTIONS) | tee $(REPORTS)/floorplan_check.txt

# What the fragment-rule ECO needs in the base netlist, the placed one unless
# PROVISIONS_NETLIST names another
PROVISIONS_NETLIST ?= $(BUILD)/place/pce.v
PROVISIONS_DEF ?= $(BUILD)/place/pce.def
PROVISIONS_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(foreach vt,RVT LVT SLVT, \
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_2*.lib*)))
.PHONY: eco-provisions
eco-provisions:
	$(PYTHON) scripts/check_eco_provisions.py --netlist $(PROVISIONS_NETLIST) --package rtl/pce_pkg.sv \
	  --liberty $(PROVISIONS_LIBERTY) --candidates $$(sed -n 's/.*CANDIDATES *= *\([0-9]*\).*/\1/p' rtl/pce_pkg.sv) \
	  --macros fakeram7_64x256 fakeram_256x64 --def $(PROVISIONS_DEF) \
	  --spare-set $(SPARE_SET_FILE) --scan-chains $(REPORTS)/scan_chains.txt \
  $(if $(PROVISION_MISSES),--listed-misses $(PROVISION_MISSES)) | tee $(REPORTS)/eco_provisions.txt

# Four-state reset check of the outputs
reset-x:
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" DESIGN_FILE=$(DESIGN_FILE) bash scripts/check_reset_x.sh

# Shift simulation through every chain of a stitched netlist, the placed one
# unless SCAN_NETLIST names another
SCAN_NETLIST ?= $(BUILD)/place/pce.v
.PHONY: scan-shift
scan-shift:
	NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME="$(FLOW_HOME)" bash scripts/check_scan_shift.sh \
	  $(SCAN_NETLIST) $(REPORTS)/scan_chains.txt

# Everything that runs on each landing
ci:
	bash scripts/ci.sh

# The whole sign-off of every level's routed design, with the project's own
# checks. The revisions are built by their own steps.
signoff: $(BUILD)/final.done $(BUILD)/handoff.done
	$(MAKE) --no-print-directory GRADE=g12 final handoff
	$(MAKE) --no-print-directory GRADE=c16 final handoff
	$(MAKE) --no-print-directory GRADE=lp final handoff
	$(MAKE) --no-print-directory GRADE=c28 final handoff
	$(MAKE) --no-print-directory GRADE=wt final handoff
	PYTHON="$(PYTHON)" bash scripts/signoff.sh

# The same build and checks at the command's release bars
release: $(BUILD)/final.done $(BUILD)/handoff.done
	$(MAKE) --no-print-directory GRADE=g12 final handoff
	$(MAKE) --no-print-directory GRADE=c16 final handoff
	$(MAKE) --no-print-directory GRADE=lp final handoff
	$(MAKE) --no-print-directory GRADE=c28 final handoff
	$(MAKE) --no-print-directory GRADE=wt final handoff
	PYTHON="$(PYTHON)" RELEASE=1 bash scripts/signoff.sh

# The 1.1 GHz grade's synthesized netlist, and the routed netlists and DEFs
# of its base and revision, must equal those of release 1.1, whose hashes
# were taken from the release run's build with sha256sum.
# The sources of later commits differ, so this is run on a checkout of
# commit f90f333, not in CI or in make signoff.
.PHONY: release11-unchanged
release11-unchanged:
	@test -z "$(GRADE)" || { echo "release11-unchanged: the 1.1 GHz grade's check"; exit 1; }
	$(MAKE) --no-print-directory final eco
	sha256sum --strict --check runs/release_1.1.sha256

# The 1.2 GHz grade's synthesized netlist, and the routed netlists and DEFs
# of its base and revision, must equal those of release 2.0, whose hashes
# were taken from the release run's build with sha256sum.
# The sources of later commits differ, so this is run on a checkout of
# commit f90f333, not in CI or in make signoff.
.PHONY: release20-unchanged
release20-unchanged:
	@test -z "$(GRADE)" || { echo "release20-unchanged: run it without GRADE"; exit 1; }
	$(MAKE) --no-print-directory GRADE=g12 final eco
	sha256sum --strict --check runs/release_2.0.sha256

# The derivative's synthesized netlist and its routed netlist and DEF must
# equal those of release 3.0, whose hashes were taken from a clean build of
# the release's last commit with sha256sum.
# The sources of later commits differ, so this is run on a checkout of
# commit f90f333, not in CI or in make signoff.
.PHONY: release30-unchanged
release30-unchanged:
	@test -z "$(GRADE)" || { echo "release30-unchanged: run it without GRADE"; exit 1; }
	$(MAKE) --no-print-directory GRADE=c16 final
	sha256sum --strict --check runs/release_3.0.sha256

# The power-recovered slice's synthesized netlist and its routed netlist and
# DEF must equal those of release 4.0, whose hashes were taken from a clean
# build of the release's last commit with sha256sum.
# The sources of later commits differ, so this is run on a checkout of
# commit f90f333, not in CI or in make signoff.
.PHONY: release40-unchanged
release40-unchanged:
	@test -z "$(GRADE)" || { echo "release40-unchanged: run it without GRADE"; exit 1; }
	$(MAKE) --no-print-directory GRADE=lp final
	sha256sum --strict --check runs/release_4.0.sha256

# The 28-candidate derivative's synthesized netlist and its routed netlist
# and DEF must equal those of release 5.0, whose hashes were taken from a
# clean build of the release's last commit with sha256sum.
# The sources of later commits differ, so this is run on a checkout of
# commit f90f333, not in CI or in make signoff.
.PHONY: release50-unchanged
release50-unchanged:
	@test -z "$(GRADE)" || { echo "release50-unchanged: run it without GRADE"; exit 1; }
	$(MAKE) --no-print-directory GRADE=c28 final
	sha256sum --strict --check runs/release_5.0.sha256

# Scaled copy of the layout picture for the README
readme-picture: $(BUILD)/final.done
	mkdir -p doc/images
	convert $(REPORTS)/final_layout.png -resize 640x -strip -colors 32 PNG8:doc/images/$(LEVEL)_layout.png

clean:
	@rm -rf $(BUILD)/*

# Fragment-rule revision on the routed base
include flow/eco.mk

# --------------------------------------------------------------------------
# Hand-off views
# --------------------------------------------------------------------------

# Pins, clock, corners, supplies and constraints of each revision's views,
# against the integration notes
HANDOFF_EXPECT = --edge west=key_valid,key_data --edge east=res_valid,res_data \
  --edge south=clk,rst_n --edge south=scan_en,scan_in,scan_out --centre clk,rst_n \
  --layer M4=key_valid,key_data,res_valid,res_data --layer M5=clk,rst_n,scan_en,scan_in,scan_out \
  --middle key_valid,key_data --middle res_valid,res_data --order key_data,res_data \
  --supply VDD=POWER --supply VSS=GROUND --feed-layer M9 --tech-lef $(PLATFORM_LEF)/asap7_tech_1x_201209.lef \
  --blocked M1,M2,M3,M4,M5,M6,M7,M8,M9 \
  --corner slow=0.63,100 --corner fast=0.77,0 --compare-output res_data \
  --mode func=$(PERIOD_PS),$(CONSTRAINTS)/func.sdc --mode shift=10000,$(CONSTRAINTS)/shift.sdc

.PHONY: handoff-check eco-handoff-check
handoff-check: $(BUILD)/handoff.done
	$(PYTHON) scripts/check_handoff.py --folder $(BUILD)/handoff --def $(BUILD)/final/pce.def $(HANDOFF_EXPECT) \
	  $(HANDOFF_CHECK_REFERENCE) | tee $(REPORTS)/handoff_check.txt

eco-handoff-check: $(ECO_BUILD)/handoff.done
	$(PYTHON) scripts/check_handoff.py --folder $(ECO_BUILD)/handoff --def $(ECO_BUILD)/final/pce.def $(HANDOFF_EXPECT) \
	  $(HANDOFF_CHECK_REFERENCE) | tee $(ECO_REPORTS)/handoff_check.txt

# --------------------------------------------------------------------------
# ECO reserve
# --------------------------------------------------------------------------

# The base keeps 50 ps of setup slack through the match nets for the ECO's
# gate; the revision must keep a positive slack there.
.PHONY: match-slack eco-match-slack
match-slack: $(BUILD)/final.done
	$(call run_match_slack,$(LAYOUT_FLOW),$(REPORTS)/match_slack.txt,50)

eco-match-slack: $(ECO_BUILD)/final.done
	$(call run_match_slack,$(ECO_LAYOUT_FLOW),$(ECO_REPORTS)/match_slack.txt,0)

# Setup paths of the routed revision at the slow corner by class
.PHONY: eco-path-classes
eco-path-classes: $(ECO_BUILD)/final.done
	$(call run_path_classes,$(ECO_LAYOUT_FLOW),$(ECO_BUILD)/final/pce.odb,$(ECO_BUILD)/final/pce.spef,final,50)
	cat $(ECO_REPORTS)/final_path_classes.txt

# --------------------------------------------------------------------------
# SRAM clocks after routing
# --------------------------------------------------------------------------

# Each SRAM's clock arrival against the registers' mean, at both corners
.PHONY: sram-clock-offsets eco-sram-clock-offsets
sram-clock-offsets: $(BUILD)/final.done
	$(call run_sram_clock_offsets,$(LAYOUT_FLOW),$(REPORTS)/sram_clock_offsets.txt)

eco-sram-clock-offsets: $(ECO_BUILD)/final.done
	$(call run_sram_clock_offsets,$(ECO_LAYOUT_FLOW),$(ECO_REPORTS)/sram_clock_offsets.txt)

# Each SRAM of the power-recovered slice and of its derivatives
# on its own clock gate, beside its clock pin, in the routed design
.PHONY: sram-gates
SRAM_COUNT = $(if $(filter c28,$(GRADE)),14,13)
sram-gates: $(BUILD)/final.done
	$(PYTHON) scripts/check_sram_gates.py --def $(BUILD)/final/pce.def --count $(SRAM_COUNT) \
	  $(foreach master,$(SRAM_MASTERS),--lef $(PLATFORM_LEF)/$(master).lef) --macros $(SRAM_MASTERS) \
	  | tee $(REPORTS)/sram_gates.txt

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

# Leakage of the routed design at SS and TT, without activity
.PHONY: leakage power-table
leakage: $(BUILD)/final.done
	$(call run_leakage,SS,$(BUILD)/final/pce.def,$(REPORTS)/leakage_SS.txt)
	$(call run_leakage,TT,$(BUILD)/final/pce.def,$(REPORTS)/leakage_TT.txt)

# Power by group and unit of the sign-off power runs at one key a cycle and
# with no keys, with the leakage at SS. POWER_LABELS holds a label for each
# run, parted by semicolons.
POWER_RUNS ?= build/signoff/$(LEVEL) build/signoff/$(LEVEL)-idle
POWER_LABELS ?= one key a cycle;no keys
POWER_TABLE ?= $(REPORTS)/power_table.txt
power-table:
	labels=()
	IFS=';' read -ra names <<< "$(POWER_LABELS)"
	for name in "$${names[@]}"; do labels+=(--label "$$name"); done
	$(PYTHON) scripts/power_breakdown.py $(POWER_RUNS) --limits signoff/$(LEVEL).limits.toml \
	  --leakage-ss $(REPORTS)/leakage_SS.txt "$${labels[@]}" | tee $(POWER_TABLE)

# --------------------------------------------------------------------------
# Speed grades
# --------------------------------------------------------------------------

# The 1.2 GHz grade's stages and checks, as make g12-final, g12-eco and so on
g12-%:
	$(MAKE) --no-print-directory GRADE=g12 $*

# The derivative's stages and checks, as make c16-place, c16-final and so on
c16-%:
	$(MAKE) --no-print-directory GRADE=c16 $*

# The power-recovered slice's stages and checks, as make lp-place and so on
lp-%:
	$(MAKE) --no-print-directory GRADE=lp $*

# The 28-candidate derivative's stages and checks, as make c28-place and so on
c28-%:
	$(MAKE) --no-print-directory GRADE=c28 $*

# The wide-trie derivative's stages and checks, as make wt-place and so on
wt-%:
	$(MAKE) --no-print-directory GRADE=wt $*

# Power of an unrouted stage (STAGE=place, cts or grt) with the placed
# netlist's activity at one key a cycle and with no keys, from placement
# parasitics. No DEF is written after the global route, so grt routes the
# tree's DEF in the session and takes the global route's parasitics. The
# two runs share four threads.
STAGE ?= place
POWER_ACTIVITY_NAME  = build/signoff/$(or $(GRADE),$(LEVEL))-place
POWER_FULL_ACTIVITY ?= $(POWER_ACTIVITY_NAME)-power
POWER_IDLE_ACTIVITY ?= $(POWER_ACTIVITY_NAME)-idle
POWER_DEF    ?= $(BUILD)/$(if $(filter grt,$(STAGE)),cts,$(STAGE))/pce.def
POWER_OUT    ?= $(BUILD)/power_$(STAGE)
POWER_REPORT ?= $(REPORTS)/power_$(STAGE).txt
POWER_LIMITS ?= signoff/$(LEVEL).limits.toml
routing_layer = $(lastword $(shell sed -n 's/^export $(1) *= *//p' $(FLOW_SETTINGS)))

.PHONY: power-estimate
power-estimate:
	@test -f $(POWER_DEF) || { echo "power-estimate: $(POWER_DEF) is missing, make $(if $(filter grt,$(STAGE)),cts,$(STAGE)) writes it"; exit 1; }
	mkdir -p $(POWER_OUT) $(dir $(POWER_REPORT))
	$(start_clock)
	macro_mw=$$($(PYTHON) -c 'import sys, tomllib; print(*(f"{cell} {mw}" for cell, mw in tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"].items()))' $(POWER_LIMITS))
	pids=""
	for run in full idle; do \
	  activity=$(POWER_FULL_ACTIVITY); [ $$run = idle ] && activity=$(POWER_IDLE_ACTIVITY); \
	  ESTIMATE_STAGE=$(STAGE) ESTIMATE_DEF=$(POWER_DEF) ESTIMATE_ACTIVITY=$$activity/activity/activity.tcl \
	  ESTIMATE_SDC=$(CONSTRAINTS)/func.sdc ESTIMATE_MACRO_MW="$$macro_mw" ESTIMATE_OUT=$(POWER_OUT)/$$run \
	  FLOW_HOME=$(FLOW_HOME) FASTROUTE_TCL=$(FLOW_HOME)/platforms/asap7/fastroute.tcl \
	  MIN_ROUTING_LAYER=$(call routing_layer,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call routing_layer,MAX_ROUTING_LAYER) \
	  MIN_CLK_ROUTING_LAYER=$(call routing_layer,MIN_CLK_ROUTING_LAYER) \
	  $(OPENROAD) -no_splash -no_init -threads 2 -exit flow/power_estimate.tcl > $(POWER_OUT)/$$run.log 2>&1 & \
	  pids="$$pids $$!"; \
	done
	failed=0
	for pid in $$pids; do wait $$pid || failed=1; done
	tail -qn 1 $(POWER_OUT)/full.log $(POWER_OUT)/idle.log
	[ $$failed = 0 ] || { echo "power-estimate: an estimate failed, see $(POWER_OUT)/full.log and idle.log"; exit 1; }
	$(PYTHON) scripts/power_breakdown.py $(POWER_OUT)/full $(POWER_OUT)/idle --label "one key a cycle" --label "no keys" \
	  --limits $(POWER_LIMITS) | tee $(POWER_REPORT)
	$(call stop_clock,power_$(STAGE))
