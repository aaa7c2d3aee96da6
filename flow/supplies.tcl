# ============================================================================
# supplies.tcl    Supply pins of cells added by the last step
# ============================================================================

# Repair, hold, antenna and fill cells come without supply connections, so
# every step that adds cells ends here. global_connect passes over cells
# marked dont_touch, such as the drive registers' delay chains, so their
# mark is lifted for it and set again.
set block [ord::get_db_block]
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}

global_connect

foreach inst $held {
  $inst setDoNotTouch 1
}
