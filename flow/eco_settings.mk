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
#
# A net of the new logic whose loads lie more than 40 um from the spare that
# drives it takes a spare buffer beside that spare. With the spare set of
# the mended RTL, two such nets, each from a NAND2 of the smallest size,
# broke the slew limit by up to 8 ps at the read-back select's OAI21 and a
# decode NAND2.
ECO_ASSIGN_OPTIONS = --settle --tap-length 50 --net-length 40
