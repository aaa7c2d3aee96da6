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
# A source sits on each pad strap where it leaves the pad, on TopMetal2.
proc write_sources {net_name master file} {
  set block [ord::get_db_block]
  set channel [open $file w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    puts $channel "$x $y 20"
  }
  close $channel
}

foreach {net_name master} {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} {
  set_pdnsim_net_voltage -net $net_name -voltage [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  write_sources $net_name $master $out/$net_name.vsrc
  analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
    -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
}
