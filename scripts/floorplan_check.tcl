# ============================================================================
# floorplan_check.tcl    Floorplan and scan targets on the placed database
# ============================================================================
# Usage: ODB=<placed database> [FLOORPLAN_ODB=<floorplan database>]
#        [CONFIG=flow/config.mk] openroad -no_init -exit scripts/floorplan_check.tcl

source [file join [file dirname [info script]] floorplan_lib.tcl]

set check_name floorplan
source [file join [file dirname [info script]] verdict.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDefUnits]

# ============================================================================
# Utilization
# ============================================================================
# Starting utilization is read from the flow's 2_1_floorplan.odb beside the
# placed database, since repair buffers come after it.
set floorplan [file join [file dirname $::env(ODB)] 2_1_floorplan.odb]
if {[info exists ::env(FLOORPLAN_ODB)]} { set floorplan $::env(FLOORPLAN_ODB) }
if {![file exists $floorplan]} { set floorplan $::env(ODB) }
if {$floorplan eq $::env(ODB)} {
    set start_block $block
} else {
    set start_db [odb::dbDatabase_create]
    odb::read_db $start_db $floorplan
    set start_block [[$start_db getChip] getBlock]
}

# Fixed at 53% at RTL freeze; half a point covers the core's rounding to rows.
set used [dict get [plan_utilization $start_block] percent]
judge utilization [expr {abs($used - 53.0) <= 0.5}] \
    [format "%.2f%% of the core less the keep-out in %s (53 +- 0.5)" $used [file tail $floorplan]]

# ============================================================================
# Keep-out
# ============================================================================
lassign [keep_out $block] x0 y0 x1 y1

set inside {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [overlaps [$inst getBBox] $x0 $y0 $x1 $y1]} { lappend inside [$inst getName] }
}
judge keep_out_cells [expr {![llength $inside]}] "[llength $inside] instances in the north-east square: [some $inside]"

proc low_metal {layer} {
    return [expr {$layer ne "NULL" && [$layer getType] eq "ROUTING" \
                  && [$layer getRoutingLevel] >= 1 && [$layer getRoutingLevel] <= 5}]
}

# A via counts when either of its layers is Metal1 to Metal5.
proc low_shape {box} {
    if {![$box isVia]} { return [low_metal [$box getTechLayer]] }
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    return [expr {[low_metal [$via getBottomLayer]] || [low_metal [$via getTopLayer]]}]
}

# A routed wire enters the square when one of its segments, from one
# point of a path to the next, overlaps it.
proc wire_enters {wire x0 y0 x1 y1} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set last ""
    while {1} {
        set op [$decoder next]
        if {$op == $odb::dbWireDecoder_END_DECODE} break
        if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
            set last ""
        }
        if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
        lassign [$decoder getPoint] x y
        if {$last eq ""} { set last [list $x $y] }
        lassign $last lx ly
        if {max($x, $lx) > $x0 && min($x, $lx) < $x1 && max($y, $ly) > $y0 && min($y, $ly) < $y1} {
            return 1
        }
        set last [list $x $y]
    }
    return 0
}

set shapes {}
set wired 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[overlaps $box $x0 $y0 $x1 $y1] && [low_shape $box]} { lappend shapes [$net getName] }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr wired
        if {[wire_enters $wire $x0 $y0 $x1 $y1]} { lappend shapes [$net getName] }
    }
}
set shapes [lsort -unique $shapes]
set figure "[llength $shapes] nets with Metal1 to Metal5 shapes in the square: [some $shapes]"
if {!$wired} { append figure " (no signal wiring yet)" }
judge keep_out_metal [expr {![llength $shapes]}] $figure

# ============================================================================
# Pads and pin sides
# ============================================================================
set wanted_edge [dict create]
foreach port {pat_clk rst_n test_mode scan_en} { dict set wanted_edge $port north }
foreach port {ret_clk drv_clk} { dict set wanted_edge $port west }
foreach site {0 1 2 3} {
    set edge [expr {$site < 2 ? "west" : "south"}]
    foreach pin {cle ale} { dict set wanted_edge site${site}_$pin $edge }
    for {set bit 0} {$bit < 8} {incr bit} { dict set wanted_edge site${site}_dq\[$bit\] $edge }
}
foreach port {host_clk host_rx_valid host_tx_clk host_tx_valid} { dict set wanted_edge $port east }
for {set bit 0} {$bit < 8} {incr bit} {
    dict set wanted_edge host_rxd\[$bit\] east
    dict set wanted_edge host_txd\[$bit\] east
}

set edges [pads_by_edge $block]
set found_edge [dict create]
set supplies [dict create west {} south {} east {} north {}]
dict for {edge pads} $edges {
    foreach inst $pads {
        set net [pad_net $inst]
        if {[[$inst getMaster] getType] eq "PAD_POWER"} {
            dict lappend supplies $edge [string range [[$inst getMaster] getName] [string length sg13g2_IOPad] end]
        } else {
            dict set found_edge $net $edge
        }
    }
}

set misplaced {}
dict for {port edge} $wanted_edge {
    if {![dict exists $found_edge $port]} {
        lappend misplaced "$port (no pad)"
    } elseif {[dict get $found_edge $port] ne $edge} {
        lappend misplaced "$port ([dict get $found_edge $port], not $edge)"
    }
}
judge pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] of [dict size $wanted_edge] signal pads off their edge: [some $misplaced]"

set counts {}
set wrong {}
foreach {edge total core} {west 26 1 south 26 2 east 24 1 north 10 2} {
    set kinds [dict get $supplies $edge]
    set have [list [llength [dict get $edges $edge]] \
                   [llength [lsearch -all -exact $kinds Vdd]] [llength [lsearch -all -exact $kinds Vss]] \
                   [llength [lsearch -all -exact $kinds IOVdd]] [llength [lsearch -all -exact $kinds IOVss]]]
    lappend counts "$edge [join $have /]"
    if {$have ne [list $total $core $core 1 1]} { lappend wrong $edge }
}
judge pad_counts [expr {![llength $wrong]}] \
    "pads/VDD/VSS/IOVDD/IOVSS: [join $counts {, }] (26/1/1/1/1, 26/2/2/1/1, 24/1/1/1/1, 10/2/2/1/1)"

# pat_clk is the north signal pad nearest the core's centre line.
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set nearest ""
foreach inst [dict get $edges north] {
    if {[[$inst getMaster] getType] eq "PAD_POWER"} continue
    set box [$inst getBBox]
    set offset [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
    if {$nearest eq "" || $offset < [lindex $nearest 0]} { set nearest [list $offset [pad_net $inst]] }
}
judge pat_clk_centred [expr {[lindex $nearest 1] eq "pat_clk"}] \
    [format "%s is nearest the centre line, %.0f um off" [lindex $nearest 1] [microns $block [lindex $nearest 0]]]

# drv_clk and ret_clk sit in the southern third of the west edge.
set die [$block getDieArea]
set limit [expr {[$die yMin] + [$die dy] / 3.0}]
set far {}
foreach inst [dict get $edges west] {
    if {[pad_net $inst] ni {drv_clk ret_clk}} continue
    set box [$inst getBBox]
    if {[$box yMax] > $limit} { lappend far [pad_net $inst] }
}
judge site_clocks_south_west [expr {![llength $far]}] "outside the southern third of the west edge: [some $far]"

# ============================================================================
# Macros
# ============================================================================
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

# The edge that most of the macro's signal pins lie on
proc pin_face {inst} {
    set box [$inst getBBox]
    set votes [dict create west 0 east 0 south 0 north 0]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set distance [dict create \
            west  [expr {[$pin xMin] - [$box xMin]}] east  [expr {[$box xMax] - [$pin xMax]}] \
            south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]]
        set nearest west
        dict for {edge value} $distance {
            if {$value < [dict get $distance $nearest]} { set nearest $edge }
        }
        dict incr votes $nearest
    }
    set face west
    dict for {edge count} $votes {
        if {$count > [dict get $votes $face]} { set face $edge }
    }
    return $face
}

proc rotated {inst} {
    return [expr {[$inst getOrient] in {R90 R270 MXR90 MYR90}}]
}

set banks {}
foreach inst $macros {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_1024x64_c2_bm_bist"} {
        set box [$inst getBBox]
        lappend banks [expr {([$box xMin] + [$box xMax]) / 2.0}]
    }
}
set spine [expr {[llength $banks] ? ([tcl::mathfunc::min {*}$banks] + [tcl::mathfunc::max {*}$banks]) / 2.0 : 0}]

set grid [expr {round([$tech getManufacturingGrid])}]
set faults {}
set counted [dict create]
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    dict incr counted $master
    switch $master {
        RM_IHPSG13_1P_512x64_c2_bm_bist {
            if {![regexp {site\W*(\d)} $name -> site]} { set site 0 }
            set face [expr {$site < 2 ? "west" : "south"}]
            set turn [expr {$site < 2}]
        }
        RM_IHPSG13_1P_1024x64_c2_bm_bist {
            set face [expr {([$box xMin] + [$box xMax]) / 2.0 < $spine ? "east" : "west"}]
            set turn 1
        }
        RM_IHPSG13_2P_1024x32_c2_bm_bist {
            set face east
            set turn 1
        }
        default {
            lappend faults "$name (unplanned $master)"
            continue
        }
    }
    if {[pin_face $inst] ne $face} { lappend faults "$name (pins face [pin_face $inst], not $face)" }
    if {[rotated $inst] != $turn} { lappend faults "$name ([$inst getOrient])" }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid || $y % $grid)} { lappend faults "$name (off the manufacturing grid)" }
}
foreach {master count} {RM_IHPSG13_1P_512x64_c2_bm_bist 4 RM_IHPSG13_1P_1024x64_c2_bm_bist 4 RM_IHPSG13_2P_1024x32_c2_bm_bist 2} {
    if {![dict exists $counted $master] || [dict get $counted $master] != $count} { lappend faults "$master (not $count)" }
}
judge macro_orientation [expr {![llength $faults]}] "[llength $macros] macros, [llength $faults] faults: [some $faults]"

# Halos of 20 um on each side leave a channel of at least 40 um.
set channel [expr {round(40.0 * $dbu)}]
set close {}
for {set i 0} {$i < [llength $macros]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set a [[lindex $macros $i] getBBox]
        set b [[lindex $macros $j] getBBox]
        set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set gap [expr {max($gap_x, $gap_y)}]
        if {$gap < $channel} {
            lappend close [format "%s - %s (%.2f um)" [[lindex $macros $i] getName] [[lindex $macros $j] getName] [microns $block $gap]]
        }
    }
}
judge macro_channels [expr {![llength $close]}] "[llength $close] pairs closer than 40 um: [some $close 3]"

# ============================================================================
# Routing layers
# ============================================================================
set config flow/config.mk
if {[info exists ::env(CONFIG)]} { set config $::env(CONFIG) }
set layers [dict create]
set stream [open $config]
foreach line [split [read $stream] "\n"] {
    if {[regexp {^\s*(?:export\s+)?(MIN|MAX)_ROUTING_LAYER\s*[:?]?=\s*(\S+)} $line -> side layer]} {
        dict set layers $side $layer
    }
}
close $stream
set range [list [expr {[dict exists $layers MIN] ? [dict get $layers MIN] : "unset"}] \
                [expr {[dict exists $layers MAX] ? [dict get $layers MAX] : "unset"}]]
judge routing_layers [expr {$range eq {Metal2 Metal5}}] "[join $range ..] in $config (Metal2..Metal5)"

# ============================================================================
# Scan
# ============================================================================
proc kind {inst} {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} { return scan }
    if {[string match sg13g2_df* $master]}  { return flop }
    if {[string match sg13g2_dl?q_* $master] || [string match sg13g2_dl?r*_* $master]} { return latch }
    if {[regexp {^sg13g2_(buf|inv|dlygate|dlymeta)} $master]} { return buffer }
    return other
}

# Spare flip-flops for later metal-only fixes are on no chain, so they are
# left out by name (SCAN_EXCLUDE, a glob), except those that a later
# release wired into the function and its chains (SPARES_USED, a list).
set scan_exclude [expr {[info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : ""}]
set spares_used  [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set scan {}
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
    switch [kind $inst] {
        scan {
            if {$scan_exclude ne "" && [string match $scan_exclude [$inst getName]] && [$inst getName] ni $spares_used} {
                incr spare_flops
            } else {
                lappend scan $inst
            }
        }
        flop { lappend plain [$inst getName] }
    }
}
judge scan_flops [expr {[llength $scan] && ![llength $plain]}] \
    "[llength $scan] scan flip-flops, [llength $plain] without scan: [some $plain 3]; $spare_flops spares left out by name"

# The scan flip-flop or input port behind a scan input, through buffers and
# lockup latches
proc scan_source {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return {none {}} }
        set inst [$driver getInst]
        switch [kind $inst] {
            scan   { return [list flop $inst] }
            buffer { set net [[$inst findITerm A] getNet] }
            latch  { set net [[$inst findITerm D] getNet] }
            default {
                if {[is_pad $inst]} { return [list port [pad_net $inst]] }
                return [list logic [$inst getName]]
            }
        }
    }
    return {none {}}
}

# The output ports that a chain's last flip-flop reaches through buffers, a
# lockup latch and the scan-enable output mux. Functional logic behind the
# flip-flop is not followed, since the last flip-flop of a chain also has its
# functional loads.
proc scan_sinks {inst} {
    set sinks {}
    set front [list [[$inst findITerm Q] getNet]]
    for {set depth 0} {$depth < 6 && [llength $front]} {incr depth} {
        set next {}
        foreach net $front {
            if {$net eq "NULL"} continue
            foreach bterm [$net getBTerms] { lappend sinks [$bterm getName] }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {[is_pad $load]} {
                    lappend sinks [pad_net $load]
                    continue
                }
                set master [[$load getMaster] getName]
                set through [expr {[kind $load] in {buffer latch}}]
                if {[string match sg13g2_mux2_* $master] && [$iterm getMTerm] ne "NULL" \
                        && [[$iterm getMTerm] getName] ne "S"} {
                    set through [expr {[scan_source [[$load findITerm S] getNet]] eq {port scan_en}}]
                }
                if {!$through} continue
                foreach out [$load getITerms] {
                    if {[$out isOutputSignal]} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return [lsort -unique $sinks]
}

set previous [dict create]
set following [dict create]
set heads {}
set loose {}
foreach inst $scan {
    lassign [scan_source [[$inst findITerm SCD] getNet]] what source
    switch $what {
        flop { dict set previous $inst $source; dict lappend following $source $inst }
        port { lappend heads [list $source $inst] }
        default { lappend loose [$inst getName] }
    }
}

if {[llength $loose] == [llength $scan]} {
    judge scan_chains 0 "no chain is stitched: every scan input is tied or driven by logic"
} else {
    set chains {}
    set bad {}
    set member 0
    foreach head [lsort -index 0 $heads] {
        lassign $head port inst
        set length 1
        while {[dict exists $following $inst]} {
            set after [dict get $following $inst]
            if {[llength $after] > 1} { lappend bad "[$inst getName] feeds [llength $after] scan inputs" }
            set inst [lindex $after 0]
            incr length
        }
        incr member $length
        set sinks [scan_sinks $inst]
        if {![regexp {^host_rxd\[(\d)\]$} $port -> bit] || "host_txd\[$bit\]" ni $sinks} {
            lappend bad "$port to [expr {[llength $sinks] ? [join $sinks ,] : {no port}}]"
        }
        if {[string match *stage1_q* [$inst getName]] || [string match *stage1_q* [[[$inst findITerm Q] getNet] getName]]} {
            lappend bad "$port ends on [$inst getName]"
        }
        lappend chains "$port:$length"
    }
    set ok [expr {[llength $chains] == 8 && ![llength $bad] && $member == [llength $scan] && ![llength $loose]}]
    judge scan_chains $ok "[llength $chains] chains ([join $chains { }]), $member of [llength $scan] flip-flops chained, [llength $loose] unstitched: [some [concat $bad $loose] 4]"
}

# ============================================================================
# Verdict
# ============================================================================
verdict
