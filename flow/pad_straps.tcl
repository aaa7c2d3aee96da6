# ============================================================================
# pad_straps.tcl    Straps from the core supply pads to the ring
# ============================================================================

# Each VDD and VSS pad joins the core ring with straps of its own, so the
# twelve core supply pads are the ring's only feeds. A pad carries its VDD
# bar 22 to 40 um and its VSS bar 2 to 20 um inside its core-facing edge,
# both on TopMetal1. The ring runs on TopMetal1 at the west and east sides
# and on TopMetal2 at the north and south sides.
#
# The VDD pad (sg13g2_IOPadVdd) joins its VDD bar to a TopMetal2 pin of its
# own (1.5 to 16.5 um over the bar, 7.5 um in from each side) through
# TopVia2 cuts inside the cell, on the cell's own pitch. A VDD strap is
# TopMetal2 laid over that pin and puts no via on the bar: an array of ours
# there would lie over the cell's cuts on another pitch, which breaks the
# kit's TopVia2 size and space rules (TV2.a, TV2.b). The VSS pad has no cut
# under its VSS bar, so a VSS strap takes its own array there.
global block tech core topmetal1 topmetal2 um existing_vias

set block     [ord::get_db_block]
set tech      [[ord::get_db] getTech]
set core      [$block getCoreArea]
set topmetal1 [$tech findLayer TopMetal1]
set topmetal2 [$tech findLayer TopMetal2]
set um        [ord::microns_to_dbu 1.0]

# A strap is drawn as pieces of at most 20 um, since the kit asks for slits
# in metal wider than 30 um. The pieces keep the strap's total width. They
# stand 5 um apart, the kit's recommended TopMetal2 space (TM2.bR) between
# lines wider than 5 um over a parallel run of more than 50 um.
set strap_width [expr {40 * $um}]
set piece_width [expr {20 * $um}]
set piece_gap   [expr {5 * $um}]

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

# The grid's own TopVia2 array, which the strap vias copy
proc via_model {} {
  global block
  foreach model [$block getVias] {
    if {[string match "via6_7_*" [$model getName]]} {
      return $model
    }
  }
  utl::error FLW 933 "No TopVia2 array in the grid"
}

# A TopVia2 array of the given size, modelled on the grid's own vias
proc top_via {width height} {
  global block
  set name "pad_strap_via_${width}_${height}"
  set via [$block findVia $name]
  if {$via ne "NULL"} {
    return $via
  }
  set model [via_model]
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
# along the pad edge, widened by the 5 um that TM2.bR asks beside a strap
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
        lappend spans [list [expr {[lindex $along 0] - 5 * $um}] [expr {[lindex $along 1] + 5 * $um}]]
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
  for {set low [expr {$pad_low + 3 * $um}]} {$low + $width <= $pad_high - 3 * $um} {incr low $um} {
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

# TopVia2 arrays of the grid, which already joins the ring to its own
# stripes where they pass under a strap: box, then first cut and pitch in x
# and in y (empty for a via without an array)
proc grid_vias {} {
  global block
  set arrays {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        set via [$sbox getBlockVia]
        set cuts {}
        if {$via eq "NULL"} {
          set via [$sbox getTechVia]
        } elseif {[$via hasParams]} {
          set params [$via getViaParams]
          lassign [$sbox getViaXY] x y
          set cuts [list \
            [cut_start $x [$params getNumCutCols] [$params getXCutSize] [$params getXCutSpacing]] \
            [expr {[$params getXCutSize] + [$params getXCutSpacing]}] \
            [cut_start $y [$params getNumCutRows] [$params getYCutSize] [$params getYCutSpacing]] \
            [expr {[$params getYCutSize] + [$params getYCutSpacing]}]]
        }
        if {[[$via getTopLayer] getName] eq "TopMetal2"} {
          lappend arrays [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $cuts]
        }
      }
    }
  }
  return $arrays
}

proc cut_start {centre count cut space} {
  return [expr {$centre - ($count * $cut + ($count - 1) * $space) / 2}]
}

# Cuts that fit a span of the given length with the model's pitch
proc cut_count {length cut space enclosure} {
  return [expr {($length - 2 * $enclosure + $space) / ($cut + $space)}]
}

# A strap's via array must not lie over a grid via on another pitch, which
# breaks the kit's TopVia2 size and space rules. Where the grid's cuts
# under the strap share one grid in both directions, the array is trimmed
# onto that grid, so that their cuts coincide; otherwise it leaves out the
# stretches along the pad edge where a grid via stands.
proc add_via {swire side x1 y1 x2 y2} {
  global existing_vias um
  set params [[via_model] getViaParams]
  set cut     [$params getXCutSize]
  set space   [$params getXCutSpacing]
  set pitch   [expr {$cut + $space}]
  set enclose_x [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
  set enclose_y [expr {max([$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  set keep      [expr {round(1.06 * $um)}]
  set smallest  [expr {3 * $um}]
  if {$side in {west east}} {
    set low $y1; set high $y2; set across_low $x1; set across_high $x2; set axis 1
    set enclose $enclose_y; set enclose_across $enclose_x
  } else {
    set low $x1; set high $x2; set across_low $y1; set across_high $y2; set axis 0
    set enclose $enclose_x; set enclose_across $enclose_y
  }

  # Grid vias near the array
  set blocked {}
  set along_phases {}
  set aligned 1
  set across_count [cut_count [expr {$across_high - $across_low}] $cut $space $enclose_across]
  set across_first [cut_start [expr {($across_low + $across_high) / 2}] $across_count $cut $space]
  foreach array $existing_vias {
    lassign $array bx1 by1 bx2 by2 cuts
    if {$axis} {
      lassign [list $bx1 $bx2 $by1 $by2] other_low other_high along_low along_high
      lassign $cuts other_first other_pitch along_first along_pitch
    } else {
      lassign [list $by1 $by2 $bx1 $bx2] other_low other_high along_low along_high
      lassign $cuts along_first along_pitch other_first other_pitch
    }
    if {$other_high + $keep <= $across_low || $other_low - $keep >= $across_high} {
      continue
    }
    if {$along_high + $keep <= $low || $along_low - $keep >= $high} {
      continue
    }
    lappend blocked [list [expr {$along_low - $keep}] [expr {$along_high + $keep}]]
    if {$cuts eq {} || $other_pitch != $pitch || $along_pitch != $pitch
        || ($other_first - $across_first) % $pitch != 0} {
      set aligned 0
    } else {
      lappend along_phases [expr {$along_first % $pitch}]
    }
  }

  # Spans along the pad edge that take an array
  set spans {}
  if {$blocked eq {}} {
    lappend spans [list $low $high]
  } elseif {$aligned && [llength [lsort -unique $along_phases]] == 1} {
    set phase [lindex $along_phases 0]
    for {set count [cut_count [expr {$high - $low}] $cut $space $enclose]} {$count > 0} {incr count -1} {
      set half [expr {($count * $pitch - $space) / 2}]
      set first [expr {$low + $enclose}]
      set first [expr {$first + (($phase - $first) % $pitch + $pitch) % $pitch}]
      if {$first + 2 * $half + $enclose <= $high} {
        lappend spans [list [expr {$first - $enclose}] [expr {$first + 2 * $half + $enclose}]]
        break
      }
    }
  } else {
    set start $low
    foreach span [concat [lsort -integer -index 0 $blocked] [list [list $high $high]]] {
      lassign $span blocked_low blocked_high
      set end [expr {min($blocked_low, $high)}]
      if {$end - $start >= $smallest} {
        lappend spans [list $start $end]
      }
      set start [expr {max($start, $blocked_high)}]
    }
  }

  foreach span $spans {
    lassign $span start end
    if {$axis} {
      lassign [list $x1 $start $x2 $end] vx1 vy1 vx2 vy2
    } else {
      lassign [list $start $y1 $end $y2] vx1 vy1 vx2 vy2
    }
    odb::dbSBox_create $swire [top_via [expr {$vx2 - $vx1}] [expr {$vy2 - $vy1}]] \
      [expr {($vx1 + $vx2) / 2}] [expr {($vy1 + $vy2) / 2}] STRIPE
  }
}

# ----------------------------------------------------------------------------
# Straps
# ----------------------------------------------------------------------------
set existing_vias [grid_vias]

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
  # The pieces first take one free window together, nearest the pad's
  # centre, with the gaps between them; where no such window is free, each
  # piece takes the free window nearest the centre, then blocks its own span
  # and gap for the next. A VDD strap stays over the pad's TopMetal2 pin
  # (strap_window keeps 3 um from the given ends).
  set pin_inset [expr {($vdd ? 4.5 : 0.0) * $um}]
  set window_low  [expr {$pad_low + round($pin_inset)}]
  set window_high [expr {$pad_high - round($pin_inset)}]
  foreach width [list $strap_width [expr {$strap_width / 2}] [expr {$strap_width / 4}]] {
    set pieces [expr {($width + $piece_width - 1) / $piece_width}]
    set piece_size [expr {$width / $pieces}]
    set windows {}
    set group [strap_window $spans $window_low $window_high \
      [expr {$width + ($pieces - 1) * $piece_gap}]]
    if {$group ne {}} {
      for {set piece 0} {$piece < $pieces} {incr piece} {
        set low [expr {[lindex $group 0] + $piece * ($piece_size + $piece_gap)}]
        lappend windows [list $low [expr {$low + $piece_size}]]
      }
      break
    }
    set free_spans $spans
    for {set piece 0} {$piece < $pieces} {incr piece} {
      set window [strap_window $free_spans $window_low $window_high $piece_size]
      if {$window eq {}} {
        break
      }
      lappend windows $window
      lappend free_spans [list [expr {[lindex $window 0] - $piece_gap}] [expr {[lindex $window 1] + $piece_gap}]]
    }
    if {[llength $windows] == $pieces} {
      break
    }
    set windows {}
  }
  if {$windows eq {}} {
    utl::error FLW 932 "No room for a strap at [$inst getName]"
  }

  foreach window $windows {
    lassign $window along_low along_high
    if {$vdd && ($along_low < $pad_low + 7.5 * $um || $along_high > $pad_high - 7.5 * $um)} {
      utl::error FLW 934 "VDD strap at [$inst getName] passes the pad's TopMetal2 pin"
    }

    if {$side in {west east}} {
      # TopMetal2 across the pad's other bar and the other ring
      add_box $swire $topmetal2 $run_low $along_low $run_high $along_high
      if {!$vdd} {
        add_via $swire $side $bar_low  $along_low $bar_high  $along_high
      }
      add_via $swire $side $ring_low $along_low $ring_high $along_high
    } elseif {$vdd} {
      # TopMetal2 across the VSS bar into the outer VDD ring
      add_box $swire $topmetal2 $along_low $run_low $along_high $run_high
    } else {
      # TopMetal1 from the VSS bar across the VDD ring into the inner VSS ring
      add_box $swire $topmetal1 $along_low $run_low $along_high $run_high
      add_via $swire $side $along_low $ring_low $along_high $ring_high
    }
  }
}
