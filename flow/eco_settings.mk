# ==========================================================================
# eco_settings.mk : fragment-rule revision settings of the 1.1 GHz grade
# ==========================================================================

# A base net whose new loads lie more than 50 um from its driver reaches
# them through a spare buffer beside the driver. The control decode's spares
# stand 59 um from the R9 table-number register that they read, and that
# wire alone took the register's slew to 238 ps and the read-back path into
# C10 to -44 ps at SS.
ECO_ASSIGN_OPTIONS = --tap-length 50
