# ============================================================================
# floorplan_faults.tcl    Plants floorplan faults in a copy of a database
# ============================================================================
# Usage: ODB=<placed database> OUT=<faulty copy> openroad -no_init -exit tests/cases/floorplan_faults.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# A standard cell moved into the keep-out
foreach inst [$block getInsts] {
    if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$core xMax] - 100000}] [expr {[$core yMax] - 100000}]
        $inst setPlacementStatus PLACED
        break
    }
}

# A capture bank turned back to R0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# The pat_clk and host_clk pads swapped, so each lands on the other's edge
set swap {}
foreach port {pat_clk host_clk} {
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "pad" && [string match PAD* [[$inst getMaster] getType]]} { lappend swap $inst }
    }
}
lassign $swap first second
$first setPlacementStatus PLACED
$second setPlacementStatus PLACED
set location [$first getLocation]
set orient   [$first getOrient]
$first setOrient [$second getOrient]
$first setLocation {*}[$second getLocation]
$second setOrient $orient
$second setLocation {*}$location

# A fifth of the buffers and inverters removed, which lowers utilization
set count 0
foreach inst [$block getInsts] {
    if {[regexp {^sg13g2_(inv|buf)_} [[$inst getMaster] getName]] && [incr count] % 5 == 0} {
        odb::dbInst_destroy $inst
    }
}

# One scan flip-flop cut out of its chain
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        [$inst findITerm SCD] disconnect
        break
    }
}

write_db $::env(OUT)
