#!/usr/bin/env tclsh
# ============================================================================
# ir_scaled.tcl    Static IR drop scaled to 1.25 times power-virus power
# ============================================================================
# Usage: tclsh scripts/ir_scaled.tcl [build/signoff/blida_tpe/report.json]

package require json

set check_name ir_scaled
source [file join [file dirname [info script]] verdict.tcl]

set report build/signoff/blida_tpe/report.json
if {$argc > 0} { set report [lindex $argv 0] }

# Static drop is linear in current, so the drop that sign-off measures on each
# rail at the power-virus power is scaled to 1.25 times that power.
set scale 1.25
set limit 2.0

set items {}
if {[file exists $report]} {
    set stream [open $report]
    set result [json::json2dict [read $stream]]
    close $stream
    if {[dict exists $result checks ir items]} { set items [dict get $result checks ir items] }
}

set rails 0
foreach item $items {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    incr rails
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> measured]} {
        judge $net 0 "no drop was measured: [dict get $item text]"
        continue
    }
    set scaled [expr {$measured * $scale}]
    judge $net [expr {$scaled <= $limit}] \
        [format "%.3f%% at power-virus power, %.3f%% at %.2f times (at most %.1f%%)" $measured $scaled $scale $limit]
}
if {!$rails} {
    judge rails 0 "$report holds no drop of any rail"
}

verdict
