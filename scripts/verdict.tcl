# ============================================================================
# verdict.tcl    Target verdicts of the own checks, with their open rows
# ============================================================================

set failures 0
set opened   0

proc pending_rows {} {
    set file signoff/pending
    if {[info exists ::env(PENDING)]} { set file $::env(PENDING) }
    set rows [dict create]
    if {![file exists $file]} { return $rows }
    set stream [open $file]
    foreach line [split [read $stream] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set key [lindex [split $line] 0]
        dict set rows $key [string trim [string range $line [string length $key] end]]
    }
    close $stream
    return $rows
}
set open_rows [pending_rows]

# A target that fails while signoff/pending (or PENDING) lists it as
# CHECK_NAME/TARGET is open. A listed target that passes fails, so that its
# row is removed.
proc judge {target ok figure} {
    global failures opened open_rows check_name
    set key $check_name/$target
    set state [expr {$ok ? "PASS" : "FAIL"}]
    if {[dict exists $open_rows $key]} {
        if {$ok} {
            set figure "nothing fails under the pending row $key: remove the row"
            set state FAIL
        } else {
            append figure " \[open: [dict get $open_rows $key]\]"
            set state OPEN
        }
    }
    switch $state {
        FAIL { incr failures }
        OPEN { incr opened }
    }
    puts [format "%-4s  %-30s %s" $state $target $figure]
}

proc some {names {most 6}} {
    set shown [join [lrange $names 0 [expr {$most - 1}]] ", "]
    if {[llength $names] > $most} { append shown " and [expr {[llength $names] - $most}] more" }
    return $shown
}

proc verdict {} {
    global failures opened check_name
    set title [string toupper $check_name]
    if {$failures} {
        puts "$title FAIL ($failures targets missed)"
    } elseif {$opened} {
        puts "$title OPEN ($opened targets open)"
    } else {
        puts "$title PASS"
    }
    exit [expr {$failures ? 1 : 0}]
}
