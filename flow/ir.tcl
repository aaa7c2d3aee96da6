# ============================================================================
# ir.tcl    Static IR drop of the core grid from its supply pads
# ============================================================================

# Usage: openroad -exit ir.tcl with ODB and OUT (a folder) in the environment.
# Until the workload gives activities, power is the plan's estimate: each
# SRAM at its datasheet energy a cycle at 100 MHz, the rest of POWER_MW
# spread over the standard cells by area. POWER_FILE names an instance power
# table in its place (the sign-off power report's instances.tsv), and
# POWER_SCALE multiplies every instance's power. SOURCES names a file with
# sources.VDD and sources.VSS feed points (the sign-off configuration); without
# it each supply pad feeds the ring beside it. NETS picks the rails.
read_db $::env(ODB)

set block       [ord::get_db_block]
set out         $::env(OUT)
set total_mw    [expr {[info exists ::env(POWER_MW)] ? $::env(POWER_MW) : 110.0}]
set power_scale [expr {[info exists ::env(POWER_SCALE)] ? $::env(POWER_SCALE) : 1.0}]
set nets        [expr {[info exists ::env(NETS)] ? $::env(NETS) : {VDD VSS}}]
set supply_v    1.2
file mkdir $out

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# The flow's set_layer_rc leaves the platform's timing correlation in the
# database (Metal1 1.37 ohm a square, Via1 2 ohm a cut), so the kit's sheet
# and cut resistances are put back from its technology LEF, as sign-off does.
# LAYER_RESISTANCE=database keeps the database's values, as the maps of the
# first placed runs had them.
set resistance_source [expr {[info exists ::env(LAYER_RESISTANCE)] ? $::env(LAYER_RESISTANCE) \
  : "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"}]
if {$resistance_source ne "database"} {
  set tech [ord::get_db_tech]
  set lef [open $resistance_source r]
  set layer {}
  while {[gets $lef line] >= 0} {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
      set layer $name
    } elseif {$layer ne "" && [regexp "^\\s*END\\s+$layer\\s*\$" $line]} {
      set layer {}
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+(RPERSQ\s+)?([0-9.eE+-]+)\s*;} $line -> unit ohms]} {
      [$tech findLayer $layer] setResistance $ohms
      utl::info FLW 947 "$layer resistance $ohms ohm"
    }
  }
  close $lef
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set sram_mw [dict create \
  RM_IHPSG13_1P_512x64_c2_bm_bist  9.1 \
  RM_IHPSG13_1P_1024x64_c2_bm_bist 11.8 \
  RM_IHPSG13_2P_1024x32_c2_bm_bist 6.2]

if {[info exists ::env(POWER_FILE)]} {
  set table [open $::env(POWER_FILE) r]
  set column [lsearch [split [gets $table] \t] total_w]
  set watts [dict create]
  while {[gets $table line] >= 0} {
    set fields [split $line \t]
    dict set watts [lindex $fields 0] [lindex $fields $column]
  }
  close $table

  # Pads are left out, as in sign-off's IR check
  set core_mw 0.0
  set pad_mw  0.0
  set unlisted 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $watts $name]} {
      incr unlisted
      continue
    }
    set mw [expr {[dict get $watts $name] * 1e3 * $power_scale}]
    if {[string match PAD* [[$inst getMaster] getType]]} {
      set pad_mw [expr {$pad_mw + $mw}]
      continue
    }
    set core_mw [expr {$core_mw + $mw}]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3}]
  }
  utl::info FLW 944 [format "IR power from %s times %.2f: %.1f mW in the core, %.1f mW of pads left out, %d instances unlisted" \
    [file tail $::env(POWER_FILE)] $power_scale $core_mw $pad_mw $unlisted]
} else {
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
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$mw * 1e-3 * $power_scale}]
  }
  utl::info FLW 941 [format "IR estimate times %.2f: %.1f mW SRAMs, %.1f mW logic" \
    $power_scale [expr {$sram_total * $power_scale}] [expr {$logic_mw * $power_scale}]]
}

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

# Feed points as the sign-off configuration lists them, one ["layer", x, y]
# in um each, over one or several lines after "sources.NET ="
proc read_feed_points {file net_name} {
  set channel [open $file r]
  set points {}
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*sources\.(\w+)\s*=} $line -> name]} {
      set inside [expr {$name eq $net_name}]
    }
    if {!$inside} {
      continue
    }
    foreach {match layer x y} [regexp -all -inline {\["(\w+)",\s*([-0-9.]+),\s*([-0-9.]+)\]} $line] {
      lappend points [list $layer $x $y]
    }
    if {[string first "\]" [regsub -all {\[[^][]*\]} $line {}]] >= 0} {
      set inside 0
    }
  }
  close $channel
  if {$points eq {}} {
    utl::error FLW 945 "No sources.$net_name in $file"
  }
  return $points
}

# The solver feeds a net at the pins of its ports. The pad openings' pins
# stay in place as plain metal, and a 20 um pin square on each feed point's
# layer takes their role.
proc feed_at_points {net points} {
  set tech [ord::get_db_tech]
  set half [ord::microns_to_dbu 10.0]
  set metal [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $metal [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bterm [lindex [$net getBTerms] 0]
  if {$bterm eq ""} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach point $points {
    lassign $point layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $bpin [$tech findLayer $layer] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  }
  $bpin setPlacementStatus FIRM
}

# The ground's current follows from the supply voltage, so both rails are
# set whichever is solved.
set_pdnsim_net_voltage -net VDD -voltage $supply_v
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name $nets {
  set voltage [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set net [$block findNet $net_name]
  if {[info exists ::env(SOURCES)]} {
    set points [read_feed_points $::env(SOURCES) $net_name]
    feed_at_points $net $points
    utl::info FLW 946 "$net_name fed at [llength $points] points of [file tail $::env(SOURCES)]"
    analyze_power_grid -net $net_name \
      -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
  } else {
    set master [expr {$net_name eq "VDD" ? "sg13g2_IOPadVdd" : "sg13g2_IOPadVss"}]
    write_sources $net_name $master $voltage $out/$net_name.vsrc
    analyze_power_grid -net $net_name -vsrc $out/$net_name.vsrc \
      -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
  }
}

# ----------------------------------------------------------------------------
# Drop map
# ----------------------------------------------------------------------------
# Tiles of 40 um hold the worst drop of the pins in them, as a fraction of
# the worst drop on the net, for picture.tcl. HEAT_MV sets a common full
# scale instead, so that maps before and after a grid change compare;
# HEAT_MV_VDD and HEAT_MV_VSS set one rail's.
set tile 40.0
foreach net_name $nets {
  set reference [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set worst 0.0
  set worst_at {}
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
    if {$drop > $worst} {
      set worst $drop
      set worst_at [list $instance $x $y]
    }
  }
  close $csv

  set full_scale $worst
  foreach name [list HEAT_MV HEAT_MV_$net_name] {
    if {[info exists ::env($name)]} {
      set full_scale [expr {$::env($name) * 1e-3}]
    }
  }
  set heat [open $out/$net_name.heat w]
  dict for {key drop} $tiles {
    lassign $key column row
    puts $heat [format "%.1f %.1f %.1f %.1f %.3f" [expr {$column * $tile}] [expr {$row * $tile}] \
      [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}] [expr {$drop / $full_scale}]]
  }
  close $heat

  lassign $worst_at instance x y
  set inst [$block findInst $instance]
  set master [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
  utl::info FLW 943 [format "%s worst static drop %.2f mV (%.2f%% of %.1f V) at %s (%s) %.2f %.2f" \
    $net_name [expr {$worst * 1e3}] [expr {100 * $worst / $supply_v}] $supply_v $instance $master $x $y]
}
