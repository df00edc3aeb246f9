# ==========================================================================
# eco.mk : fragment-rule revision built on the routed base
# ==========================================================================

ECO_BUILD   = build/pce_eco
ECO_SOURCES = $(ECO_BUILD)/src
ECO_REPORTS = $(ECO_BUILD)/reports
ECO_STAMPS  = $(ECO_BUILD)/stamps

# Every patch in eco/ applies to a copy of the sources, in name order, so
# that the checkout and the base stay as they are.
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_COPIED  = rtl tb model tests design.json
ECO_CASES   = model/gen_eco_cases.py
ECO_RTL     = $(ECO_SOURCES)/rtl/pce_pkg.sv $(filter-out %/pce_pkg.sv,$(sort $(wildcard $(ECO_SOURCES)/rtl/*.sv)))

# Kept nets of the base and of the revision, by which the change is found
# in both netlists
ECO_BASE_KEPT = match[*]
ECO_KEPT      = gated_match* control_read

include tools/eco.mk

# --------------------------------------------------------------------------
# Input stamps
# --------------------------------------------------------------------------

# As for the base: a stamp holds a hash of its stage's inputs and of the
# stamp before it, and changes only when they do.
define eco_stamp
$(ECO_STAMPS)/$(1).sha: $(3) FORCE
	@mkdir -p $(ECO_STAMPS)
	cat $(2) $(foreach before,$(4),$(ECO_STAMPS)/$(before).sha) | sha256sum > $$@.new
	if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

ECO_SOURCE_INPUTS = $(RTL) $(sort $(wildcard tb/*.sv tb/models/*.sv model/*.py tests/cases/*)) design.json \
                    $(ECO_PATCHES) eco/design.py
ECO_SYNTH_INPUTS  = $(wildcard constraints/*.sdc) tools/synth.tcl tools/flow.mk tools/eco.mk flow/config.mk
ECO_LAYOUT_INPUTS = $(BUILD)/final/pce.odb $(REPORTS)/scan_chains.txt eco/cones.py eco/eco.tcl \
                    flow/stage_report.tcl flow/config.mk tools/flow.mk tools/eco.mk

$(eval $(call eco_stamp,sources,$(ECO_SOURCE_INPUTS),,))
$(eval $(call eco_stamp,synth,$(ECO_SYNTH_INPUTS),$(ECO_BUILD)/sources.done,sources))
ECO_HANDOFF_INPUTS = flow/handoff.tcl $(wildcard constraints/*.sdc) tools/eco.mk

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
	$(PYTHON) eco/design.py --design $(ECO_SOURCES)/design.json --copy $(ECO_SOURCES) \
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
	$(PYTHON) eco/cones.py --netlist $(ECO_BUILD)/synth/pce.v --base $(BUILD)/final/pce.v \
	  $(foreach lef,asap7_tech_1x_201209 asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_R_1x_220121a \
	    asap7sc7p5t_28_SL_1x_220121a fakeram_256x64 fakeram7_64x256,--lef $(PLATFORM_LEF)/$(lef).lef) \
	  $(foreach net,$(ECO_KEPT),--kept '$(net)') $(foreach net,$(ECO_BASE_KEPT),--base-kept '$(net)') \
	  --out $(ECO_BUILD)/layout/cones.tcl | tee $(ECO_REPORTS)/cones.txt
	$(call stop_eco_clock,cones)
	$(start_eco_clock)
	$(run_eco_layout)
	$(call stop_eco_clock,layout)
	$(start_eco_clock)
	$(run_eco_final)
	$(call stop_eco_clock,final)
	cp $(ECO_BUILD)/layout/scan_chains.txt $(ECO_REPORTS)/scan_chains.txt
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
	FOUR_STATE_SIM="$(FOUR_STATE_SIM)" bash scripts/check_reset_x.sh $(ECO_SOURCES)
