#!/usr/bin/env tclsh
# ============================================================================
# ir_scaled.tcl    Static IR drop scaled to 1.25 times power-virus power
# ============================================================================
# Usage: tclsh scripts/ir_scaled.tcl [build/signoff/blida_tpe/report.json]
# Static drop is linear in current, so the drop that sign-off measures at the
# power-virus power is scaled by 1.25 and held to 2% of the supply per rail.

package require json

set report build/signoff/blida_tpe/report.json
if {$argc > 0} { set report [lindex $argv 0] }

set scale 1.25
set limit 2.0

if {![file exists $report]} {
    puts "IR SCALED FAIL: $report does not exist"
    exit 1
}
set stream [open $report]
set result [json::json2dict [read $stream]]
close $stream

if {![dict exists $result checks ir]} {
    puts "IR SCALED FAIL: $report holds no ir check"
    exit 1
}

set rails 0
set failures 0
foreach item [dict get $result checks ir items] {
    if {![regexp {^drop/(.+)$} [dict get $item name] -> net]} continue
    incr rails
    if {![regexp {^([0-9.eE+-]+) %} [dict get $item text] -> measured]} {
        puts [format "FAIL  %-8s no drop was measured: %s" $net [dict get $item text]]
        incr failures
        continue
    }
    set scaled [expr {$measured * $scale}]
    set ok [expr {$scaled <= $limit}]
    if {!$ok} { incr failures }
    puts [format "%-4s  %-8s %.3f%% at power-virus power, %.3f%% at %.2f times (at most %.1f%%)" \
        [expr {$ok ? "PASS" : "FAIL"}] $net $measured $scaled $scale $limit]
}

if {!$rails} {
    puts "IR SCALED FAIL: the ir check in $report measured no rail ([dict get $result checks ir status])"
    exit 1
}
puts [expr {$failures ? "IR SCALED FAIL" : "IR SCALED PASS"}]
exit [expr {$failures ? 1 : 0}]
