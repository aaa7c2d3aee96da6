# ============================================================================
# power_sources.tcl    Core supply feed points at the supply pads
# ============================================================================
# Usage: ODB=<database with the grid> openroad -no_init -exit scripts/power_sources.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre {x0 y0 x1 y1} {
    global dbu
    return [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
}

set missing 0
foreach {kind pin} {Vdd vdd Vss vss} {
    set points {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_IOPad$kind"} continue
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            puts stderr "[$inst getName]: $pin is on no net"
            incr missing
            continue
        }

        # Pin shapes of the pad in die coordinates, by routing level
        set shapes {}
        foreach geometry [$iterm getGeometries] {
            lassign $geometry layer rect
            dict lappend shapes [$layer getRoutingLevel] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        }

        # Where the net's straps meet those shapes, on the same layer or
        # through one via, highest strap first
        set best ""
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia]} continue
                set layer [$wire getTechLayer]
                set name  [$layer getName]
                set level [$layer getRoutingLevel]
                set near {}
                foreach step {-1 0 1} {
                    if {[dict exists $shapes [expr {$level + $step}]]} { lappend near {*}[dict get $shapes [expr {$level + $step}]] }
                }
                foreach shape $near {
                    lassign $shape x0 y0 x1 y1
                    set ox0 [expr {max($x0, [$wire xMin])}]
                    set oy0 [expr {max($y0, [$wire yMin])}]
                    set ox1 [expr {min($x1, [$wire xMax])}]
                    set oy1 [expr {min($y1, [$wire yMax])}]
                    if {$ox0 >= $ox1 || $oy0 >= $oy1} continue
                    set area [expr {double($ox1 - $ox0) * ($oy1 - $oy0)}]
                    if {$best eq "" || $level > [lindex $best 0] || ($level == [lindex $best 0] && $area > [lindex $best 1])} {
                        set best [list $level $area $name {*}[centre $ox0 $oy0 $ox1 $oy1]]
                    }
                }
            }
        }
        if {$best eq ""} {
            puts stderr "[$inst getName]: no strap of [$net getName] meets its $pin pin"
            incr missing
            continue
        }
        lassign $best level area layer x y
        dict lappend points [$net getName] [format {["%s", %.3f, %.3f]} $layer $x $y]
    }
    dict for {net list} $points {
        puts "sources.$net = \[[join $list {, }]\]"
    }
}
exit [expr {$missing ? 1 : 0}]
