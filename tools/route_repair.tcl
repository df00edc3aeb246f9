# ==========================================================================
# route_repair.tcl : laypnr timing repair on the routed design
# ==========================================================================

# The global route's repair saw estimated wires. Here the routed design is
# extracted, the port budgets are read again against the tree as routed,
# and laypnr repairs what is left in rounds of repair, routing and
# extraction, keeping a round only if it gains.
set extraction [list -ext_model_file $::env(RCX_RULES)]
extract_parasitics -for_timing {*}$extraction
set ::clock_tree_built 1
read_sdc $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]

repair_routed_timing \
  -setup_margin $::env(ROUTE_SETUP_MARGIN) \
  -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args $extraction \
  -route_args [list -or_seed $::env(OR_SEED)]
