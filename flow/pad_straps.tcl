# ============================================================================
# pad_straps.tcl    Straps from the core supply pads to the ring
# ============================================================================

# Each VDD and VSS pad joins the core ring with straps of its own, so the
# twelve core supply pads are the ring's only feeds. A pad carries its VDD
# bar 22 to 40 um and its VSS bar 2 to 20 um inside its core-facing edge,
# both on TopMetal1. The ring runs on TopMetal1 at the west and east sides
# and on TopMetal2 at the north and south sides.
global block tech core topmetal1 topmetal2 um

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set core      [$block getCoreArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set um        [ord::microns_to_dbu 1.0]

set strap_width [expr {40 * $um}]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
# Ring band of a net on one side: {low high} across the ring, in dbu
proc ring_band {net side} {
  global core topmetal1 topmetal2
  set layer [expr {$side in {west east} ? $topmetal1 : $topmetal2}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
        continue
      }
      switch $side {
        west  { set hit [expr {[$sbox xMax] < [$core xMin] && [$sbox getDY] > [$core dy] / 2}] }
        east  { set hit [expr {[$sbox xMin] > [$core xMax] && [$sbox getDY] > [$core dy] / 2}] }
        south { set hit [expr {[$sbox yMax] < [$core yMin] && [$sbox getDX] > [$core dx] / 2}] }
        north { set hit [expr {[$sbox yMin] > [$core yMax] && [$sbox getDX] > [$core dx] / 2}] }
      }
      if {$hit} {
        return [expr {$side in {west east} ? [list [$sbox xMin] [$sbox xMax]] : [list [$sbox yMin] [$sbox yMax]]}]
      }
    }
  }
  utl::error FLW 931 "No [$net getName] ring on the $side side"
}

# A TopVia2 array of the given size, modelled on the grid's own vias
proc top_via {width height} {
  global block
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  foreach model [$block getVias] {
    if {[string match "via6_7_*" [$model getName]]} {
      break
    }
  }
  set params [$model getViaParams]
  set pitch_x [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set pitch_y [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
  set room_x  [expr {$width  - 2 * max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set room_y  [expr {$height - 2 * max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  $params setNumCutCols [expr {($room_x + [$params getXCutSpacing]) / $pitch_x}]
  $params setNumCutRows [expr {($room_y + [$params getYCutSpacing]) / $pitch_y}]
  set via [odb::dbVia_create $block $name]
  $via setViaGenerateRule [$model getViaGenerateRule]
  $via setViaParams $params
  return $via
}

# Other-net shapes on a layer that a strap would meet, as {low high} spans
# along the pad edge
proc blocked_spans {net layer side run_low run_high} {
  global block um
  set spans {}
  foreach other [$block getNets] {
    if {![$other isSpecial] || $other eq $net} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [$sbox getTechLayer] ne $layer} {
          continue
        }
        if {$side in {west east}} {
          set across [list [$sbox xMin] [$sbox xMax]]
          set along  [list [$sbox yMin] [$sbox yMax]]
        } else {
          set across [list [$sbox yMin] [$sbox yMax]]
          set along  [list [$sbox xMin] [$sbox xMax]]
        }
        if {[lindex $across 1] < $run_low || [lindex $across 0] > $run_high} {
          continue
        }
        lappend spans [list [expr {[lindex $along 0] - 3 * $um}] [expr {[lindex $along 1] + 3 * $um}]]
      }
    }
  }
  return $spans
}

# The free window of the strap's width nearest the pad's centre
proc strap_window {spans pad_low pad_high width} {
  global um
  set centre [expr {($pad_low + $pad_high) / 2}]
  set best {}
  for {set low [expr {$pad_low + 5 * $um}]} {$low + $width <= $pad_high - 5 * $um} {incr low $um} {
    set high [expr {$low + $width}]
    set free 1
    foreach span $spans {
      if {$high > [lindex $span 0] && $low < [lindex $span 1]} {
        set free 0
        break
      }
    }
    if {$free && ($best eq {} || abs($low + $width / 2 - $centre) < abs([lindex $best 0] + $width / 2 - $centre))} {
      set best [list $low $high]
    }
  }
  return $best
}

proc add_box {swire layer x1 y1 x2 y2} {
  odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
}

proc add_via {swire x1 y1 x2 y2} {
  odb::dbSBox_create $swire [top_via [expr {$x2 - $x1}] [expr {$y2 - $y1}]] \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sg13g2_IOPadVdd { set net [$block findNet VDD] }
    sg13g2_IOPadVss { set net [$block findNet VSS] }
    default         { continue }
  }
  set vdd   [expr {[$net getName] eq "VDD"}]
  set box   [$inst getBBox]
  set swire [odb::dbSWire_create $net ROUTED]

  # Side of the die, inner pad edge and strap extent along the edge
  if {[$box xMax] < [$core xMin]} {
    set side west;  set edge [$box xMax]
  } elseif {[$box xMin] > [$core xMax]} {
    set side east;  set edge [$box xMin]
  } elseif {[$box yMax] < [$core yMin]} {
    set side south; set edge [$box yMax]
  } else {
    set side north; set edge [$box yMin]
  }
  if {$side in {west east}} {
    set pad_low [$box yMin]; set pad_high [$box yMax]
  } else {
    set pad_low [$box xMin]; set pad_high [$box xMax]
  }

  # Bar and ring bands across the strap, counted from the pad inward
  set inward [expr {$side in {west south} ? 1 : -1}]
  set bar_near [expr {$edge - $inward * ($vdd ? 40 : 20) * $um}]
  set bar_far  [expr {$edge - $inward * ($vdd ? 22 : 2) * $um}]
  lassign [ring_band $net $side] ring_low ring_high
  set bar_low  [expr {min($bar_near, $bar_far)}]
  set bar_high [expr {max($bar_near, $bar_far)}]
  set run_low  [expr {min($bar_low, $ring_low)}]
  set run_high [expr {max($bar_high, $ring_high)}]

  # The strap avoids the other net's ring stripes on its own layer.
  set layer [expr {$side in {west east} || $vdd ? $topmetal2 : $topmetal1}]
  set spans [blocked_spans $net $layer $side $run_low $run_high]
  foreach width [list $strap_width [expr {$strap_width / 2}] [expr {$strap_width / 4}]] {
    set window [strap_window $spans $pad_low $pad_high $width]
    if {$window ne {}} {
      break
    }
  }
  if {$window eq {}} {
    utl::error FLW 932 "No room for a strap at [$inst getName]"
  }
  lassign $window along_low along_high

  if {$side in {west east}} {
    # TopMetal2 across the pad's other bar and the other ring
    add_box $swire $topmetal2 $run_low $along_low $run_high $along_high
    add_via $swire $bar_low  $along_low $bar_high  $along_high
    add_via $swire $ring_low $along_low $ring_high $along_high
  } elseif {$vdd} {
    # TopMetal2 across the VSS bar into the outer VDD ring
    add_box $swire $topmetal2 $along_low $run_low $along_high $run_high
    add_via $swire $along_low $bar_low $along_high $bar_high
  } else {
    # TopMetal1 from the VSS bar across the VDD ring into the inner VSS ring
    add_box $swire $topmetal1 $along_low $run_low $along_high $run_high
    add_via $swire $along_low $ring_low $along_high $ring_high
  }
}
