# ==========================================================================
# pdn.tcl : power grid from M1 rails to the M8 and M9 mesh
# ==========================================================================

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Band between the rule columns
# --------------------------------------------------------------------------

# The west rule column is mirrored and the east one is not. The band lies
# between them, measured from the core's left edge. A rule SRAM that stands
# beyond the east column (in the action column of the 28-candidate
# derivative) is not mirrored either, so the east edge is the least x.
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set core_left [[$block getCoreArea] xMin]
set core_right [[$block getCoreArea] xMax]
set band_left $core_right
set band_right $core_right
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set box [$inst getBBox]
  if { [$inst getOrient] eq "MY" } {
    set band_left [expr {min($band_left, [$box xMax])}]
  } else {
    set band_right [expr {min($band_right, [$box xMin])}]
  }
}
if { $band_left >= $band_right } {
  error "pdn: the rule columns do not face each other"
}
set band_left [expr {double($band_left - $core_left) / $unit}]
set band_right [expr {double($band_right - $core_left) / $unit}]
set core_width [expr {double($core_right - $core_left) / $unit}]
puts [format "pdn: band from %.3f to %.3f um of a %.3f um core" $band_left $band_right $core_width]

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps at 5.4 um, thinned to 10.8 um over the band, where the rule
# SRAMs' read and write buses need the tracks.
set pitch 5.4
set wide 10.8
set west_count [expr {int(floor($band_left / $pitch))}]
set band_offset [expr {$west_count * $pitch}]
set band_count [expr {int(floor(($band_right - $band_offset) / $wide))}]
set east_offset [expr {$band_offset + $band_count * $wide}]
set east_count [expr {int(floor(($core_width - $east_offset) / $pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3 \
  -number_of_straps $west_count
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $wide \
  -offset [expr {$band_offset + 0.3}] -number_of_straps $band_count
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch \
  -offset [expr {$east_offset + 0.3}] -number_of_straps $east_count

# Upper straps and the mesh. The mesh carries the current sideways from
# bumps 40 um apart, so M8 and M9 repeat each net every 5.4 um at 1.7 um,
# the widest strap that keeps the 1 um spacing of wide metal.
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.7 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.7 -pitch 5.4 -offset 2.7

# Vias. Stock via arrays break the cut spacing rules from V6 upwards, so the
# cut pitch is set there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------

# Their supply pins are M4 bars across the macro, reached from the M5 straps
# that pass over it.
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_64x256} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid sram -layers {M4 M5}
