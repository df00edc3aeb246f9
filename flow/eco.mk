# ==========================================================================
# eco.mk : fragment-rule revision built on the routed base
# ==========================================================================

# A grade's own settings of the revision
ifneq ($(ECO_SETTINGS),)
include $(ECO_SETTINGS)
endif

ECO_BUILD   = build/$(LEVEL)_eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS  = $(ECO_BUILD)/stamps

# Every patch in eco/ applies to a copy of the sources, in name order, so
# that the checkout and the base stay as they are.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl tb model tests $(DESIGN_FILE)
ECO_CASES   = model/gen_eco_cases.py
ECO_RTL     = $(ECO_SOURCES)/rtl/pce_pkg.sv $(filter-out %/pce_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))

# Kept nets of the base and of the revision, by which the change is found
# in both netlists
ECO_BASE_KEPT = match[*]
ECO_KEPT      = gated_match* control_read

include tools/eco.mk

# --------------------------------------------------------------------------
# Spare types
# --------------------------------------------------------------------------

# The fragment logic is mapped onto these cells alone. The match gate is a
# fast pair of its own beside the match net's loads, as is the select of
# the read-back register beside it. Wide nets are split behind buffers, and
# the new bit is a spare flop.
SPARE_MAP_MASTERS = NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx4_ASAP7_75t_R \
                    AOI21x1_ASAP7_75t_R OAI21x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
                    XOR2x1_ASAP7_75t_R XNOR2x1_ASAP7_75t_R
SPARE_TYPES = nand2=NAND2x1_ASAP7_75t_R nor2=NOR2x1_ASAP7_75t_R inv=INVx1_ASAP7_75t_R \
              aoi21=AOI21x1_ASAP7_75t_R oai21=OAI21x1_ASAP7_75t_R aoi22=AOI22x1_ASAP7_75t_R \
              oai22=OAI22x1_ASAP7_75t_R xor2=XOR2x1_ASAP7_75t_R xnor2=XNOR2x1_ASAP7_75t_R \
              buf=BUFx4_ASAP7_75t_R gate_nand2=NAND2x2_ASAP7_75t_SL gate_inv=INVx2_ASAP7_75t_SL \
              select_nand2=NAND2x2_ASAP7_75t_SL flop=SDFHx1_ASAP7_75t_R
SPARE_ROLES = --gate gate_nand2 gate_inv --buffer buf --flop flop --select select_nand2
CELL_LIBERTY = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib*)) \
               $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_[LS]*VT_SS_nldm_2*.lib*))
ECO_LEFS = $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
             asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_64x256,--lef $(PLATFORM_LEF)/$(lef).lef)

# Cones of the revision against a base netlist, the module of the fragment
# logic and its mapping. Arguments: the base netlist and the output folder.
define map_fragment_logic
	mkdir -p $(2)
	$(PYTHON) eco/cones.py --netlist $(ECO_BUILD)/synth/pce.v --base $(1) $(ECO_LEFS) \
	  $(foreach net,$(ECO_KEPT),--kept '$(net)') $(foreach net,$(ECO_BASE_KEPT),--base-kept '$(net)') \
	  --out $(2)/cones.tcl --json $(2)/cones.json | tee $(2)/mapping.txt
	$(PYTHON) eco/logic.py --cones $(2)/cones.json --liberty $(CELL_LIBERTY) --select control_read \
	  --module $(2)/logic.v --ports $(2)/ports.json | tee -a $(2)/mapping.txt
	$(call run_spare_map,$(ECO_LAYOUT_FLOW),$(2)/logic.v,$(2)/mapped.v) | tee -a $(2)/mapping.txt
endef

# The spare set of the base, from the mapping. The result is committed.
.PHONY: spare-set
spare-set: $(ECO_BUILD)/synth.done
	$(call map_fragment_logic,$(BUILD)/synth/pce.v,$(ECO_BUILD)/spare_set)
	$(PYTHON) eco/spare_set.py --mapped $(ECO_BUILD)/spare_set/mapped.v --ports $(ECO_BUILD)/spare_set/ports.json \
	  --types $(SPARE_TYPES) $(SPARE_ROLES) --out $(SPARE_SET_FILE)

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

# As for the base: a stamp holds a hash of its stage's inputs and of the
# stamp before it, and changes only when they do.
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(ECO_STAMPS)
	cat $(2) $(foreach before,$(4),$(ECO_STAMPS)/$(before).sha) | sha256sum > $$@.$$$$
	if cmp -s $$@.$$$$ $$@; then rm $$@.$$$$; else mv $$@.$$$$ $$@; echo "eco $(1): inputs changed"; fi
endef

# The derivative's cases, in a folder below tests/cases, are not the revision's.
ECO_SOURCE_INPUTS = $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*.*)) $(DESIGN_FILE) \
                    $(ECO_PATCHES) eco/design.py
ECO_SYNTH_INPUTS  = $(wildcard $(CONSTRAINTS)/*.sdc) tools/synth.tcl tools/flow.mk tools/eco.mk $(FLOW_SETTINGS)
ECO_LAYOUT_INPUTS = $(BUILD)/final/pce.odb $(REPORTS)/scan_chains.txt eco/cones.py eco/logic.py eco/assign.py \
                    eco/spare_eco.tcl tools/spare_map.tcl flow/stage_report.tcl $(FLOW_SETTINGS) $(ECO_SETTINGS) tools/flow.mk tools/eco.mk

$(eval $(call eco_stamp,sources,$(ECO_SOURCE_INPUTS),,))
$(eval $(call eco_stamp,synth,$(ECO_SYNTH_INPUTS),$(ECO_BUILD)/sources.done,sources))
ECO_HANDOFF_INPUTS = flow/handoff.tcl flow/open_supply_pins.py $(wildcard $(CONSTRAINTS)/*.sdc) tools/eco.mk

$(eval $(call eco_stamp,layout,$(ECO_LAYOUT_INPUTS),$(BUILD)/final.done $(ECO_BUILD)/synth.done,synth))
$(eval $(call eco_stamp,handoff,$(ECO_HANDOFF_INPUTS),$(ECO_BUILD)/final.done,layout))

# --------------------------------------------------------------------------
# Stages
# --------------------------------------------------------------------------

.PHONY: eco eco-sources eco-synth eco-signoff

eco: $(ECO_BUILD)/final.done $(ECO_BUILD)/handoff.done
eco-sources: $(ECO_BUILD)/sources.done
eco-synth: $(ECO_BUILD)/synth.done

# Patched copy, the revision's cases and its design description
$(ECO_BUILD)/sources.done: $(ECO_STAMPS)/sources.sha
	rm -rf $(ECO_SOURCES)
	mkdir -p $(ECO_SOURCES) $(ECO_REPORTS) $(ECO_BUILD)/logs
	cp -r $(ECO_COPIED) $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --no-backup-if-mismatch -d $(ECO_SOURCES) < $$patch; \
	done
	test -f $(ECO_SOURCES)/$(ECO_CASES) || { echo "eco: no $(ECO_CASES) in the patched copy"; exit 1; }
	(cd $(ECO_SOURCES) && $(PYTHON) $(ECO_CASES))
	$(PYTHON) eco/design.py --design $(ECO_SOURCES)/$(DESIGN_FILE) --copy $(ECO_SOURCES) \
	  --out $(ECO_BUILD)/design.json
	touch $@

$(ECO_BUILD)/synth.done: $(ECO_STAMPS)/synth.sha
	@mkdir -p $(ECO_BUILD)/synth $(ECO_REPORTS)
	$(start_eco_clock)
	$(run_eco_synthesis)
	$(call stop_eco_clock,synth)
	cp $(ECO_BUILD)/synth/reports/synth_results.txt $(ECO_REPORTS)/
	touch $@

# The new logic is cut from the revision's netlist, added to the routed base
# with its wires, and taken through the base's final step.
$(ECO_BUILD)/final.done: $(ECO_STAMPS)/layout.sha
	@mkdir -p $(ECO_BUILD)/layout $(ECO_BUILD)/final
	$(start_eco_clock)
	$(call map_fragment_logic,$(BUILD)/final/pce.v,$(ECO_BUILD)/layout)
	$(PYTHON) eco/assign.py --mapped $(ECO_BUILD)/layout/mapped.v --ports $(ECO_BUILD)/layout/ports.json $(ECO_ASSIGN_OPTIONS) \
	  --def $(BUILD)/final/pce.def $(SPARE_ROLES) --out $(ECO_BUILD)/layout/plan.tcl \
	  --report $(ECO_REPORTS)/spare_assignment.txt | tee -a $(ECO_BUILD)/layout/mapping.txt
	cp $(ECO_BUILD)/layout/mapping.txt $(ECO_REPORTS)/cones.txt
	$(call stop_eco_clock,cones)
	$(start_eco_clock)
	$(run_eco_layout)
	$(call stop_eco_clock,layout)
	$(start_eco_clock)
	$(run_eco_final)
	$(call stop_eco_clock,final)
	cp $(REPORTS)/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
	touch $@

$(ECO_BUILD)/handoff.done: $(ECO_STAMPS)/handoff.sha
	@mkdir -p $(ECO_BUILD)/handoff
	$(start_eco_clock)
	$(run_eco_handoff)
	$(call stop_eco_clock,handoff)
	touch $@

start_eco_clock = start=$$(date +%s)
stop_eco_clock = touch $(ECO_REPORTS)/stage_times.txt; sed -i '/^$(1) /d' $(ECO_REPORTS)/stage_times.txt; \
  echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_REPORTS)/stage_times.txt

# --------------------------------------------------------------------------
# Sign-off of the revision
# --------------------------------------------------------------------------

.PHONY: eco-scan-shift eco-reset-x

eco-signoff: $(ECO_BUILD)/final.done
	signoff run signoff/pce_eco.toml --out build/signoff/pce_eco

# Shift simulation through every chain, the new flop's included
eco-scan-shift: $(ECO_BUILD)/final.done
	NETLIST_SIM="$(NETLIST_SIM)" FLOW_HOME="$(FLOW_HOME)" bash scripts/check_scan_shift.sh \
	  $(ECO_BUILD)/final/pce.v $(ECO_REPORTS)/scan_chains.txt

# Four-state reset check of the patched copy
eco-reset-x: $(ECO_BUILD)/sources.done
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" DESIGN_FILE=$(DESIGN_FILE) bash scripts/check_reset_x.sh $(ECO_SOURCES)
