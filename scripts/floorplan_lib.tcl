# ============================================================================
# floorplan_lib.tcl    Database queries shared by the floorplan checks
# ============================================================================

# ============================================================================
# Geometry
# ============================================================================
proc microns {block dbu} {
    return [expr {double($dbu) / [$block getDefUnits]}]
}

proc overlaps {box x0 y0 x1 y1} {
    return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

# The 300 um square at the core's north-east corner, in database units.
# The core is square by its setting, but the database ends it at the top of
# the last row, 2.1 um lower, so the top is taken from the core's width.
proc keep_out {block} {
    set core [$block getCoreArea]
    set side [expr {round(300.0 * [$block getDefUnits])}]
    set top  [expr {[$core yMin] + [$core dx]}]
    return [list [expr {[$core xMax] - $side}] [expr {$top - $side}] [$core xMax] $top]
}

# ============================================================================
# Utilization
# ============================================================================
# Standard-cell and macro area over the core less the keep-out. Pads, fill,
# decap and tap cells are left out, since they are no part of the logic.
proc plan_utilization {block} {
    set cell_area  0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set type   [$master getType]
        set area   [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {$type eq "CORE" && ![string match *fill* [$master getName]] && ![string match *decap* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
        }
    }

    set core      [$block getCoreArea]
    set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
    lassign [keep_out $block] x0 y0 x1 y1
    set keep_area [expr {[microns $block [expr {$x1 - $x0}]] * [microns $block [expr {$y1 - $y0}]]}]

    set free [expr {$core_area - $keep_area}]
    return [dict create \
        cell_um2   $cell_area \
        macro_um2  $macro_area \
        core_um2   $core_area \
        keep_um2   $keep_area \
        percent    [expr {$free > 0 ? 100.0 * ($cell_area + $macro_area) / $free : 0.0}]]
}

# ============================================================================
# Pads
# ============================================================================
proc is_pad {inst} {
    set master [$inst getMaster]
    return [expr {[string match PAD* [$master getType]] && [$master getType] ne "PAD_SPACER" \
                  && ![string match *Corner* [$master getName]]}]
}

# The die edge nearest to the pad's centre
proc pad_edge {block inst} {
    set die [$block getDieArea]
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [dict create \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}] \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}]]
    set nearest west
    dict for {edge value} $distance {
        if {$value < [dict get $distance $nearest]} { set nearest $edge }
    }
    return $nearest
}

# The port a signal pad serves, or the supply net a supply pad feeds
proc pad_net {inst} {
    set master [$inst getMaster]
    if {[$master getType] eq "PAD_POWER"} {
        set supply [string tolower [string range [$master getName] [string length sg13g2_IOPad] end]]
        set iterm [$inst findITerm $supply]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "-" }
        return [[$iterm getNet] getName]
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne "pad"} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "-" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        return [$net getName]
    }
    return "-"
}

# {edge {pad ...}} with each edge's pads in order: west and east from south
# to north, south and north from west to east
proc pads_by_edge {block} {
    set found [dict create west {} south {} east {} north {}]
    foreach inst [$block getInsts] {
        if {![is_pad $inst]} continue
        set box [$inst getBBox]
        set edge [pad_edge $block $inst]
        set place [expr {$edge in {west east} ? [$box yMin] : [$box xMin]}]
        dict lappend found $edge [list $place $inst]
    }
    dict for {edge pads} $found {
        dict set found $edge [lmap pair [lsort -integer -index 0 $pads] { lindex $pair 1 }]
    }
    return $found
}
