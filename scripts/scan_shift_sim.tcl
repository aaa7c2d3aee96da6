# ============================================================================
# scan_shift_sim.tcl    Netlist for the scan shift simulation
# ============================================================================

read_db $::env(ODB)
set block [ord::get_db_block]

# Verilator refuses an instance named like a net, as the clock trunk's
# buffers are, so those get a suffix in the simulated netlist.
foreach inst [$block getInsts] {
  if {[$block findNet [$inst getName]] ne "NULL"} {
    $inst rename "[$inst getName]_cell"
  }
}

# A cut scan input shows that the simulation catches a broken chain.
if {$::env(CUT) ne ""} {
  set inst [$block findInst $::env(CUT)]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "No instance $::env(CUT) to cut"
  }
  [$inst findITerm SCD] disconnect
  puts "scan_shift_sim: SCD of $::env(CUT) left open"
}

# Pad ring cells without logic stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach cell [$lib getMasters] {
    if {[regexp {^(sg13g2_Corner|sg13g2_Filler|bondpad_)} [$cell getName]]} {
      lappend physical [$cell getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST)
