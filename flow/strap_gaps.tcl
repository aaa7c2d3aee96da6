# ============================================================================
# strap_gaps.tcl    TopMetal2 gaps within a supply net closed on the routed chip
# ============================================================================

# Usage: ECO_INPUT=<odb> ECO_OUTPUT=<odb> openroad -no_init -exit flow/strap_gaps.tcl
#
# Where a pad strap's piece (flow/pad_straps.tcl) ends beside a grid stripe
# of its own net, the two can stand closer than the kit's TopMetal2 space of
# 2.0 um (TM2.b) without touching: the stripes run out to the outer edge of
# the ring, and the 5 um gap between two pieces of a strap may fall just
# beside one. Each such gap between two TopMetal2 shapes of one supply net
# that face each other is filled with a box of that net over the part where
# they face, so that the two become one shape. The stage stops (FLW-0951)
# where it cannot mend a gap: two shapes of different nets, or two corners,
# closer than 2.0 um. It writes the database when it has checked every
# pair, whether or not it filled a gap.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set topmetal2 [$tech findLayer TopMetal2]
set space [expr {round(2.0 * [$block getDefUnits])}]

# TopMetal2 boxes of the supply nets, with their net and wire
set boxes {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [$sbox getTechLayer] ne $topmetal2} {
        continue
      }
      lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax] $net $swire]
    }
  }
}
if {$boxes eq {}} {
  utl::error FLW 950 "No TopMetal2 supply shape in $::env(ECO_INPUT)"
}

set fills {}
set faults 0
set count [llength $boxes]
for {set i 0} {$i < $count} {incr i} {
  lassign [lindex $boxes $i] ax1 ay1 ax2 ay2 anet aswire
  for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
    lassign [lindex $boxes $j] bx1 by1 bx2 by2 bnet bswire
    # Gaps across each axis (negative where the boxes overlap on it)
    set gap_x [expr {max($bx1 - $ax2, $ax1 - $bx2)}]
    set gap_y [expr {max($by1 - $ay2, $ay1 - $by2)}]
    if {$gap_x >= $space || $gap_y >= $space || ($gap_x <= 0 && $gap_y <= 0)} {
      continue
    }
    set facing [expr {$gap_x <= 0 || $gap_y <= 0}]
    if {$gap_x > 0 && $gap_y > 0 && hypot($gap_x, $gap_y) >= $space} {
      continue
    }
    if {$anet ne $bnet || !$facing} {
      utl::warn FLW 952 "TopMetal2 of [$anet getName] ($ax1 $ay1 $ax2 $ay2) and [$bnet getName] ($bx1 $by1 $bx2 $by2) closer than 2.0 um"
      incr faults
      continue
    }
    if {$gap_y > 0} {
      # One above the other: fill between them where they overlap in x
      lappend fills [list $aswire [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}] \
                       [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}]]
    } else {
      lappend fills [list $aswire [expr {min($ax2, $bx2)}] [expr {max($ay1, $by1)}] \
                       [expr {max($ax1, $bx1)}] [expr {min($ay2, $by2)}]]
    }
  }
}
if {$faults > 0} {
  utl::error FLW 951 "$faults TopMetal2 gaps under 2.0 um that this stage cannot fill"
}

# A gap that a shape of the same net already covers (a fill of an earlier
# run of this stage) is left as it is.
proc covered {net x1 y1 x2 y2} {
  global boxes
  foreach box $boxes {
    lassign $box bx1 by1 bx2 by2 bnet
    if {$bnet eq $net && $bx1 <= $x1 && $by1 <= $y1 && $bx2 >= $x2 && $by2 >= $y2} {
      return 1
    }
  }
  return 0
}

set units [$block getDefUnits]
set filled 0
foreach fill $fills {
  lassign $fill swire x1 y1 x2 y2
  if {[covered [$swire getNet] $x1 $y1 $x2 $y2]} {
    continue
  }
  incr filled
  odb::dbSBox_create $swire $topmetal2 $x1 $y1 $x2 $y2 STRIPE
  utl::info FLW 953 [format "Filled a TopMetal2 gap of [[$swire getNet] getName] at (%.2f %.2f %.2f %.2f) um" \
    [expr {double($x1) / $units}] [expr {double($y1) / $units}] \
    [expr {double($x2) / $units}] [expr {double($y2) / $units}]]
}
utl::info FLW 954 "$filled TopMetal2 gaps filled, $count supply shapes checked"
write_db $::env(ECO_OUTPUT)
