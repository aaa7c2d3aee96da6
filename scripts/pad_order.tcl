# ============================================================================
# pad_order.tcl    Pad order listing: edge, order, pad, cell, net
# ============================================================================
# Usage: ODB=<database> openroad -no_init -exit scripts/pad_order.tcl

source [file join [file dirname [info script]] floorplan_lib.tcl]

read_db $::env(ODB)
set block [ord::get_db_block]

puts [join {edge order pad cell net} "\t"]
dict for {edge pads} [pads_by_edge $block] {
    set order 0
    foreach inst $pads {
        incr order
        puts [join [list $edge $order [$inst getName] [[$inst getMaster] getName] [pad_net $inst]] "\t"]
    }
}
