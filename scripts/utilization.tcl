# ============================================================================
# utilization.tcl    Utilization over the core less the keep-out
# ============================================================================
# Usage: ODB=<database> [SPARES=<name glob>] openroad -no_init -exit scripts/utilization.tcl
# With SPARES, the spare cells are counted apart from the function's cells.
# SPARES_USED lists spares that a later release wired into the function.

source [file join [file dirname [info script]] floorplan_lib.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set used [plan_utilization $block]

set spares [expr {[info exists ::env(SPARES)] ? $::env(SPARES) : ""}]
set spares_used [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set spare_count 0
set spare_area  0.0
set cell_count  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *fill* [$master getName]]} continue
    if {$spares ne "" && [string match $spares [$inst getName]] && [$inst getName] ni $spares_used} {
        incr spare_count
        set spare_area [expr {$spare_area + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
    } else {
        incr cell_count
    }
}
set free [expr {[dict get $used core_um2] - [dict get $used keep_um2]}]

puts [format "%-32s %12d" "function cells"               $cell_count]
puts [format "%-32s %12.1f" "function cells (um2)"       [expr {[dict get $used cell_um2] - $spare_area}]]
puts [format "%-32s %12d" "spare cells"                  $spare_count]
puts [format "%-32s %12.1f" "spare cells (um2)"          $spare_area]
puts [format "%-32s %12.1f" "macros (um2)"               [dict get $used macro_um2]]
puts [format "%-32s %12.1f" "core (um2)"                 [dict get $used core_um2]]
puts [format "%-32s %12.1f" "keep-out (um2)"             [dict get $used keep_um2]]
puts [format "%-32s %12.2f" "utilization without spares (%)" \
          [expr {100.0 * ([dict get $used cell_um2] - $spare_area + [dict get $used macro_um2]) / $free}]]
puts [format "%-32s %12.2f" "utilization (%)"            [dict get $used percent]]
