# ============================================================================
# signal_layers.tcl    Signal wiring above the top routing layer
# ============================================================================

# Counts signal and clock wire segments and vias above Metal5 on a routed
# database. Port pins are not wiring: every signal port of the chip is its
# bond pad's TopMetal2 pin, which the pad ring places and no router draws.
# Usage: ODB=<routed database> [TOP_LAYER=Metal5] openroad -no_init -exit scripts/signal_layers.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

set top_name [expr {[info exists ::env(TOP_LAYER)] ? $::env(TOP_LAYER) : "Metal5"}]
set top [[$tech findLayer $top_name] getRoutingLevel]

set over {}
set wired 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr wired
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        set layer [$decoder getLayer]
        if {$layer eq "NULL"} continue
        set level [$layer getRoutingLevel]
        if {$level == 0} {
            set upper [[$decoder getVia] getTopLayer]
            set level [$upper getRoutingLevel]
        }
        if {$level > $top} {
            lappend over [$net getName]
            break
        }
    }
}

puts "signal_layers: $wired wired signal and clock nets, [llength $over] with wiring above $top_name: [lrange $over 0 4]"
if {$wired == 0} {
    puts "FAIL  no signal net has wiring; the database is not routed"
    exit 1
}
if {[llength $over]} {
    puts "FAIL  wiring above $top_name"
    exit 1
}
puts "PASS  no signal or clock wiring above $top_name"
