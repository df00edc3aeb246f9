# ==========================================================================
# picture.tcl : layout and congestion pictures of a stage
# ==========================================================================

# PICTURE_STAGE names the stage whose DEF is drawn, the placement unless
# set. With PICTURE_GLOBAL_ROUTE set, the design is routed globally first
# and the congestion of that route is drawn in place of the estimate.
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PROJECT_BUILD)/$stage/pce.def

set reports $::env(PROJECT_BUILD)/reports

# Layout, with the supply straps hidden so that cells, macros and signal
# wires show
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports/${stage}_layout.png

if { [info exists ::env(PICTURE_GLOBAL_ROUTE)] } {
  # Congestion of a global route, with the flow's layers and adjustments
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option [list "Heat Maps/Routing Congestion" true] \
    $reports/${stage}_routing_congestion.png
} else {
  # Estimated routing congestion of the placement (RUDY)
  save_image -resolution 0.25 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
    $reports/${stage}_congestion.png
}
