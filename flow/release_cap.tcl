# ==========================================================================
# release_cap.tcl : drop the band's density cap before legalization
# ==========================================================================

# The legalizer treats a blockage with a density cap as closed, so the cap
# serves the global placement alone and is dropped once that is done.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if { [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100 } {
    odb::dbBlockage_destroy $blockage
  }
}
