# ============================================================================
# ir_grid_rebuild.tcl    Core grid drawn again by another flow version
# ============================================================================
# Usage: ODB=<in> ODB_OUT=<out> GRID=<folder with pdn.tcl, columns.tcl and
#        pad_straps.tcl> openroad -no_init -exit scripts/ir_grid_rebuild.tcl
#
# Every cell and signal wire stays in place. The database is meant for IR
# maps only: nothing checks the new grid against the signal routing.
foreach {name value} {KEEPOUT_SIZE 300 MACRO_CHANNEL 40 MID_CHANNEL 200 SPINE_WIDTH 420} {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}

read_db $::env(ODB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Old supply wiring
# ----------------------------------------------------------------------------
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    odb::dbSWire_destroy $swire
  }
}

# ----------------------------------------------------------------------------
# Grid and pad straps
# ----------------------------------------------------------------------------
source $::env(GRID)/pdn.tcl
pdngen
source $::env(GRID)/pad_straps.tcl

foreach net_name {VDD VSS} {
  set boxes 0
  foreach swire [[$block findNet $net_name] getSWires] {
    incr boxes [llength [$swire getWires]]
  }
  utl::info FLW 951 "$net_name has $boxes supply shapes and vias"
}
write_db $::env(ODB_OUT)
