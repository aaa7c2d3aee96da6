# ============================================================================
# eco_names.tcl    Rename nets that share their driver instance's name
# ============================================================================

# A net and an instance of one name make the written Verilog illegal, which
# stops every netlist reader. Renaming the net changes no cell, wire or via,
# so the routed layout and its GDS stay as they are.
read_db $::env(ODB_IN)
set block [ord::get_db_block]

set instance_names [dict create]
foreach inst [$block getInsts] {
    dict set instance_names [$inst getName] 1
}

set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $instance_names $name]} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [dict exists $instance_names $new]} {
        append new _1
    }
    $net rename $new
    incr renamed
}
puts "eco_names: $renamed nets renamed"

write_db $::env(ODB_OUT)
write_verilog $::env(VERILOG_OUT)
