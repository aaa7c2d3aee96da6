# ============================================================================
# flow_check.tcl    Constraints, macros and supplies on the placed database
# ============================================================================
# Usage: ODB=<placed database> [SDC=flow/sdc/blida_tpe_flow.sdc]
#        openroad -no_init -exit scripts/flow_check.tcl

set check_name flow
source [file join [file dirname [info script]] verdict.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

# ============================================================================
# Constraints
# ============================================================================
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_2P_1024x32_c2_bm_bist} {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Every warning while the SDC is read names an object that matches nothing.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::sta_warn_reported
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::sta_warn_reported $id $message
}
set sdc flow/sdc/blida_tpe_flow.sdc
if {[info exists ::env(SDC)]} { set sdc $::env(SDC) }
set ::env(SDC_FILE) [file normalize $sdc]
read_sdc $sdc
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
judge sdc_matches [expr {![llength $sdc_warnings]}] "[llength $sdc_warnings] warnings reading $sdc: [some $sdc_warnings 3]"

# The forwarded clock ports carry their generated clocks and are no
# endpoints, and rst_n is bounded by a maximum delay instead of a budget.
set exempt {rst_n}
foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] { lappend exempt [get_full_name $pin] }
}
foreach {kind flags} {input_delay {1 0 0 0 0 0 0} output_delay {0 1 0 0 0 0 0} clock {0 0 0 1 0 0 0}
                      endpoints {0 0 0 0 1 0 0} generated_clocks {0 0 0 0 0 0 1}} {
    set found {}
    foreach finding [sta::check_timing_cmd {*}$flags] {
        foreach name [lrange $finding 1 end] {
            if {$name ni $exempt} { lappend found $name }
        }
    }
    judge unconstrained_$kind [expr {![llength $found]}] "[llength $found] found: [some $found 4]"
}

# ============================================================================
# Macros
# ============================================================================
set core [$block getCoreArea]
set grid [expr {round([[[ord::get_db] getTech] getManufacturingGrid])}]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    lassign [$inst getOrigin] x y
    if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} { lappend illegal "[$inst getName] unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "[$inst getName] outside the core"
    }
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend illegal "[$inst getName] off the grid" }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend illegal "[[lindex $macros $i] getName] on [[lindex $macros $j] getName]"
        }
    }
}
judge macros_legal [expr {[llength $macros] && ![llength $illegal]}] "[llength $macros] macros, [llength $illegal] faults: [some $illegal 3]"

# ============================================================================
# Supplies
# ============================================================================
set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
judge supply_pins [expr {![llength $loose]}] "[llength $loose] supply pins on no net: [some $loose 4]"

foreach net {VDD VSS} {
    set ok [expr {[$block findNet $net] ne "NULL"}]
    if {$ok} {
        set ok [expr {![catch {check_power_grid -net $net} message] && $message == 1}]
        if {!$ok && $message == 0} { set message "check_power_grid found unconnected shapes or instances" }
    } else {
        set message "no net $net"
    }
    judge grid_$net $ok [expr {$ok ? "check_power_grid passed" : $message}]
}

verdict
