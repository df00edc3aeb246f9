# ==========================================================================
# power.mk : leakage command of the power targets
# ==========================================================================

# Leakage of a DEF at one corner, in laypnr, with no activity. Arguments:
# the corner (SS or TT), the DEF and the report.
define run_leakage
	LEAKAGE_CORNER=$(1) LEAKAGE_DEF=$(2) LEAKAGE_REPORT=$(3) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -no_init -threads 4 -exit flow/leakage.tcl > $(basename $(3)).log 2>&1 \
	  || { tail -n 3 $(basename $(3)).log; exit 1; }
	tail -n 1 $(basename $(3)).log
endef
