# ==========================================================================
# picture.tcl : layout and congestion pictures of the placed design
# ==========================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PROJECT_BUILD)/place/pce.def

set reports $::env(PROJECT_BUILD)/reports

# Layout, with the supply straps and routing hidden so that cells and macros
# show
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports/place_layout.png

# Estimated routing congestion of the placement (RUDY)
save_image -resolution 0.25 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Estimated Congestion (RUDY)" true] \
  $reports/place_congestion.png
