# ============================================================================
# picture.tcl    Writes the layout outline for picture.py
# ============================================================================

# Usage: openroad -exit picture.tcl with ODB and BOXES set in the environment.
# Optional: HEATMAP names a file of "x1 y1 x2 y2 value" tiles in um.
read_db $::env(ODB)

set block [ord::get_db_block]
set out   [open $::env(BOXES) w]

proc um {value} {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc put_box {out kind box} {
  puts $out "$kind [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]"
}

# Cells are coloured by the unit that holds them.
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  foreach {pattern unit} {
    {g_site\[0\]\.u_site}  site0
    {g_site\[1\]\.u_site}  site1
    {g_site\[2\]\.u_site}  site2
    {g_site\[3\]\.u_site}  site3
    {u_merge_queue}            spine
    {u_crossbar}               spine
    {u_capacity}               spine
    {g_bank}                   spine
    {g_drain}                  fifo
    {u_host_link}              host
    {u_config_bridge}          host
    {u_clock_reset}            clock
  } {
    if {[regexp $pattern $name]} {
      return $unit
    }
  }
  return other
}

put_box $out die  [$block getDieArea]
put_box $out core [$block getCoreArea]

foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set master [$inst getMaster]
  set type   [$master getType]
  set box    [$inst getBBox]
  if {$type eq "BLOCK"} {
    put_box $out macro $box
  } elseif {[string match "PAD*" $type]} {
    if {[string match "sg13g2_IOPad*" [$master getName]]} {
      put_box $out pad $box
    } else {
      put_box $out padfill $box
    }
  } elseif {[string match "CORE*" $type] && ![$master isFiller]} {
    put_box $out [unit_of [$inst getName]] $box
  }
}

# Macro pin edges, as thin boxes over each signal pin
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    put_box $out macropin [$iterm getBBox]
  }
}

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    put_box $out soft [$blockage getBBox]
  } else {
    put_box $out hard [$blockage getBBox]
  }
}

foreach obstruction [$block getObstructions] {
  put_box $out obstruction [$obstruction getBBox]
}

# Grid straps on the upper layers
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set layer [[$sbox getTechLayer] getName]
      if {$layer in {Metal5 TopMetal1 TopMetal2}} {
        put_box $out $layer $sbox
      }
    }
  }
}

if {[info exists ::env(HEATMAP)] && [file exists $::env(HEATMAP)]} {
  set heat [open $::env(HEATMAP) r]
  while {[gets $heat line] >= 0} {
    puts $out "heat $line"
  }
  close $heat
}

close $out
