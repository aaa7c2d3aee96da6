# ============================================================================
# scan_replace.tcl    Swap every flip-flop for its scan twin
# ============================================================================

# The odb call swapMaster refuses a master with other pins, so each
# flip-flop is rebuilt under its own name on the same nets. This runs at the
# end of the floorplan step, ahead of the power grid.

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
# The scan enable is the core side of the scan_en input pad.
set scan_en_pad [[[$block findBTerm scan_en] getNet] getITerms]
set scan_en_net NULL
foreach pad_iterm $scan_en_pad {
  set core_iterm [[$pad_iterm getInst] findITerm p2c]
  if {$core_iterm ne "NULL"} {
    set scan_en_net [$core_iterm getNet]
  }
}
if {$scan_en_net eq "NULL"} {
  utl::error FLW 950 "No core net behind the scan_en pad"
}

# ----------------------------------------------------------------------------
# Flip-flops and their twins
# ----------------------------------------------------------------------------
# Macros count as registers too, and stay as they are.
set flops {}
foreach cell [all_registers -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] getType] eq "CORE"} {
    lappend flops $inst
  }
}

set swapped 0
set already 0
foreach flop $flops {
  set master [[$flop getMaster] getName]
  if {[$flop findITerm SCD] ne "NULL"} {
    incr already
    continue
  }
  if {![regsub {^sg13g2_df} $master {sg13g2_sdf} scan_name]
      || [set scan_master [$db findMaster $scan_name]] eq "NULL"} {
    utl::error FLW 951 "[$flop getName] ($master) has no scan twin in the kit"
  }

  set name      [$flop getName]
  set location  [$flop getLocation]
  set orient    [$flop getOrient]
  set status    [$flop getPlacementStatus]
  set pins      {}
  foreach iterm [$flop getITerms] {
    if {[$iterm isSpecial]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $flop
  set twin [odb::dbInst_create $block $scan_master $name]
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_en_net
  incr swapped
}

puts "scan_replace: $swapped flip-flops swapped for scan twins, $already already scanned"
