# ============================================================================
# utilization.tcl    Utilization over the core less the keep-out
# ============================================================================
# Usage: ODB=<database> openroad -no_init -exit scripts/utilization.tcl

source [file join [file dirname [info script]] floorplan_lib.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set used [plan_utilization $block]

puts [format "%-28s %12.1f" "standard cells (um2)"     [dict get $used cell_um2]]
puts [format "%-28s %12.1f" "macros (um2)"             [dict get $used macro_um2]]
puts [format "%-28s %12.1f" "core (um2)"               [dict get $used core_um2]]
puts [format "%-28s %12.1f" "keep-out (um2)"           [dict get $used keep_um2]]
puts [format "%-28s %12.2f" "utilization (%)"          [dict get $used percent]]
