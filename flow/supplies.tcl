# ============================================================================
# supplies.tcl    Supply pins of cells added by the last step
# ============================================================================

# Repair, hold, antenna and fill cells come without supply connections, so
# every step that adds cells ends here.
global_connect
