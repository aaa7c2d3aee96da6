# ============================================================================
# decap.tcl    Decap cells in free row space before detailed routing
# ============================================================================

# Fill cells carry little GatPoly, so the chip stayed under the kit's 15%
# global poly density. A decap_8 holds 5.08 um2 of poly on seven sites
# against 2.98 um2 for the fill cells it displaces. Each gap gives 65% of
# its sites to whole decaps, about 60% of all free sites, which brings the
# die to about 16%. The rest of every gap stays free, split between its two
# ends, for antenna diodes and hold buffers.
# Decaps are fixed, so that antenna repair after routing never moves them
# against routed wires.
set block [ord::get_db_block]
set wide  [[ord::get_db] findMaster sg13g2_decap_8]
set small [[ord::get_db] findMaster sg13g2_decap_4]

set share       0.65
set wide_sites  7
set small_sites 4

# ----------------------------------------------------------------------------
# Occupied spans by row
# ----------------------------------------------------------------------------
set used [dict create]
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend used [$box yMin] [list [$box xMin] [$box xMax]]
}

# ----------------------------------------------------------------------------
# Decaps into each gap
# ----------------------------------------------------------------------------
set count_wide  0
set count_small 0
foreach row [$block getRows] {
  set box    [$row getBBox]
  set site   [[$row getSite] getWidth]
  set orient [$row getOrient]
  set y      [$box yMin]
  set spans  {}
  if {[dict exists $used $y]} {
    set spans [lsort -integer -index 0 [dict get $used $y]]
  }
  lappend spans [list [$box xMax] [$box xMax]]

  set x [$box xMin]
  foreach span $spans {
    lassign $span low high
    if {$high <= [$box xMin] || $low > [$box xMax]} {
      continue
    }
    if {$low > $x} {
      set gap    [expr {($low - $x) / $site}]
      set budget [expr {int($gap * $share)}]
      set wide_count  [expr {$budget / $wide_sites}]
      set small_count [expr {$budget - $wide_count * $wide_sites >= $small_sites ? 1 : 0}]
      set taken [expr {$wide_count * $wide_sites + $small_count * $small_sites}]
      set place [expr {$x + ($gap - $taken) / 2 * $site}]

      for {set index 0} {$index < $wide_count + $small_count} {incr index} {
        if {$index < $wide_count} {
          set master $wide
          set name   "DECAP_8_$count_wide"
          incr count_wide
        } else {
          set master $small
          set name   "DECAP_4_$count_small"
          incr count_small
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $place $y
        $inst setPlacementStatus FIRM
        incr place [$master getWidth]
      }
    }
    set x [expr {max($x, $high)}]
  }
}
utl::info FLW 940 "Inserted $count_wide sg13g2_decap_8 and $count_small sg13g2_decap_4."

global_connect
check_placement -verbose
