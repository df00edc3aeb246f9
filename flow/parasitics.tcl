# ==========================================================================
# parasitics.tcl : layer resistance and capacitance for estimates
# ==========================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the power grid
# analysis. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.0e-1
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.0e-1

# The platform's clock wire figure (51 ohm/um) is far above the M4 to M7
# that the tree routes on, so the tree is estimated on M5.
set_wire_rc -clock -layer M5
