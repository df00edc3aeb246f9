# ==========================================================================
# pdn.tcl : wide-trie derivative's power grid
# ==========================================================================

source [file join [file dirname [info script]] .. pdn.tcl]

# The slice's grid names its own SRAMs only. The trie SRAMs' supply bars are
# on M4 as well, and the M5 straps over them reach them the same way.
define_pdn_grid -name wide_sram -macro -cells {fakeram_256x128} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid wide_sram -layers {M4 M5}
