# ==========================================================================
# eco_settings.mk : fragment-rule revision settings of the 1.1 GHz grade
# ==========================================================================

# A base net whose new loads lie more than 50 um from its driver reaches
# them through a spare buffer beside the driver. The control decode's spares
# stand 58 um from the R9 table-number register that they read, and that
# wire alone took the register's slew to 238 ps and the read-back path into
# C10 to -44 ps at SS.
#
# Cells of the scarcest types take their spares first, and the rest of the
# logic is drawn towards them. Taken in one pass, the NAND2 that drives the
# read-back select's OAI21 stood far from it, and the OAI21's input slew
# broke the 320 ps limit by 4 ps.
ECO_ASSIGN_OPTIONS = --settle --tap-length 50
