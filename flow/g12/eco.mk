# ==========================================================================
# eco.mk : fragment-rule revision settings of the 1.2 GHz grade
# ==========================================================================

# The grade's mapping gives the C10 write decode two AOI21 cells, whose only
# spares stand in the C10 cluster. Cells of the scarcest types take their
# spares first, and the rest of the logic is drawn towards them. Taken in
# one pass, the decode's spares lay along the decode clusters, and the path
# into the new flop crossed the comparator band twice.
#
# A base net whose new loads lie more than 80 um from its driver reaches
# them through a spare buffer beside the driver. The reset leaf that clears
# the new flop stands 145 um from the C10 cluster, and its register broke
# the slew limit driving that wire alone.
#
# The new register takes the spare flop that does not end a scan chain. The
# one that does drives scan_out[7], and its new loads took that port's path
# in func mode to +2.1 ps.
ECO_ASSIGN_OPTIONS = --settle --tap-length 80 --flop-off-ports
