# ============================================================================
# ir.tcl    Static IR drop of the core grid from its supply pads
# ============================================================================

# Usage: openroad -exit ir.tcl with ODB, OUT (a folder) and optionally
# POWER_MW in the environment. Until the workload gives activities, power is
# the plan's estimate: each SRAM at its datasheet energy a cycle at 100 MHz,
# the rest of POWER_MW spread over the standard cells by area.
read_db $::env(ODB)

set block     [ord::get_db_block]
set out       $::env(OUT)
set total_mw  [expr {[info exists ::env(POWER_MW)] ? $::env(POWER_MW) : 110.0}]
set supply_v  1.2
file mkdir $out

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set sram_mw [dict create \
  RM_IHPSG13_1P_512x64_c2_bm_bist  9.1 \
  RM_IHPSG13_1P_1024x64_c2_bm_bist 11.8 \
  RM_IHPSG13_2P_1024x32_c2_bm_bist 6.2]

set cell_area 0
set sram_total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $sram_mw [$master getName]]} {
    set sram_total [expr {$sram_total + [dict get $sram_mw [$master getName]]}]
  } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
    incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
  }
}
set logic_mw [expr {$total_mw - $sram_total}]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $sram_mw [$master getName]]} {
    set mw [dict get $sram_mw [$master getName]]
  } elseif {[$master getType] eq "CORE" && ![$master isFiller]} {
    set mw [expr {$logic_mw * [$master getWidth] * [$master getHeight] / double($cell_area)}]
  } else {
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
}
utl::info FLW 941 [format "IR estimate: %.1f mW SRAMs, %.1f mW logic" $sram_total $logic_mw]

# ----------------------------------------------------------------------------
# Sources at the supply pads
# ----------------------------------------------------------------------------
# A source sits where each pad's strap meets its ring, on TopMetal2: the
# strap there on the west and east sides, the ring itself on the others.
proc ring_centre {net side} {
  set core [[ord::get_db_block] getCoreArea]
  set best {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      switch $side {
        west  { set hit [expr {[$sbox xMax] < [$core xMin] && [$sbox getDY] > [$core dy] / 2}]; set mid [expr {([$sbox xMin] + [$sbox xMax]) / 2}] }
        east  { set hit [expr {[$sbox xMin] > [$core xMax] && [$sbox getDY] > [$core dy] / 2}]; set mid [expr {([$sbox xMin] + [$sbox xMax]) / 2}] }
        south { set hit [expr {[$sbox yMax] < [$core yMin] && [$sbox getDX] > [$core dx] / 2}]; set mid [expr {([$sbox yMin] + [$sbox yMax]) / 2}] }
        north { set hit [expr {[$sbox yMin] > [$core yMax] && [$sbox getDX] > [$core dx] / 2}]; set mid [expr {([$sbox yMin] + [$sbox yMax]) / 2}] }
      }
      if {$hit} {
        return $mid
      }
    }
  }
  utl::error FLW 942 "No [$net getName] ring on the $side side"
}

proc write_sources {net_name master voltage file} {
  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set net   [$block findNet $net_name]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] < [$core xMin]} {
      set x [ring_centre $net west];  set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box xMin] > [$core xMax]} {
      set x [ring_centre $net east];  set y [expr {([$box yMin] + [$box yMax]) / 2}]
    } elseif {[$box yMax] < [$core yMin]} {
      set y [ring_centre $net south]; set x [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set y [ring_centre $net north]; set x [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    puts $channel "[ord::dbu_to_microns $x],[ord::dbu_to_microns $y],60,$voltage"
  }
  close $channel
}

foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  write_sources $net_name $master [expr {$net_name eq "VDD" ? $supply_v : 0.0}] $out/$net_name.vsrc
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
    -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# Tiles of 40 um hold the worst drop of the pins in them, as a fraction of
# the worst drop on the net, for picture.tcl. HEAT_MV sets a common full
# scale instead, so that maps before and after a grid change compare.
set tile 40.0
foreach net_name {VDD VSS} {
  set reference [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set worst 0.0
  set tiles [dict create]
  set csv [open $out/$net_name.voltage.csv r]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    set drop [expr {abs($reference - $voltage)}]
    set key [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]]
    if {![dict exists $tiles $key] || [dict get $tiles $key] < $drop} {
      dict set tiles $key $drop
    }
    set worst [expr {max($worst, $drop)}]
  }
  close $csv

  set full_scale [expr {[info exists ::env(HEAT_MV)] ? $::env(HEAT_MV) * 1e-3 : $worst}]
  set heat [open $out/$net_name.heat w]
  dict for {key drop} $tiles {
    lassign $key column row
    puts $heat [format "%.1f %.1f %.1f %.1f %.3f" [expr {$column * $tile}] [expr {$row * $tile}] \
      [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}] [expr {$drop / $full_scale}]]
  }
  close $heat
  utl::info FLW 943 [format "%s worst static drop %.2f mV (%.2f%% of %.1f V)" \
    $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_v}] $supply_v]
}
