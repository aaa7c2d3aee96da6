# ============================================================================
# eco_cells.tcl    Placement and routing of ECO cells in place of fill
# ============================================================================

# New cells take the place of fill. Each row's fill is merged into free
# segments, and a cell goes into the nearest segment that is long enough.
set fill_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set segments [dict create]
set fill_at  [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} continue
  set box [$inst getBBox]
  dict lappend fill_at [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
dict for {y fills} $fill_at {
  set merged {}
  foreach fill [lsort -integer -index 0 $fills] {
    lassign $fill x0 x1 inst
    if {[llength $merged] && [lindex $merged end 1] == $x0} {
      lset merged end 1 $x1
    } else {
      lappend merged [list $x0 $x1 [$inst getOrient]]
    }
  }
  dict set segments $y $merged
}
set removed_fill {}

# Clock wires on Metal1 to Metal3, by row. A new cell under or beside one
# makes the router move the clock wire for pin access, which changes the
# tree's delays, so new cells keep 2 um clear of them.
set clock_margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set clock_blocked [dict create]
set row_origin [tcl::mathfunc::min {*}[dict keys $segments]]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set last ""
  set low 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
      set last ""
      set low [expr {[[$decoder getLayer] getRoutingLevel] <= 3}]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set low [expr {[[$decoder getLayer] getRoutingLevel] <= 3}]
    }
    if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
    lassign [$decoder getPoint] x y
    if {$last eq ""} {
      set last [list $x $y]
    }
    lassign $last lx ly
    set last [list $x $y]
    if {!$low} continue
    set x0 [expr {min($x, $lx) - $clock_margin}]
    set x1 [expr {max($x, $lx) + $clock_margin}]
    set y0 [expr {min($y, $ly) - $clock_margin}]
    set y1 [expr {max($y, $ly) + $clock_margin}]
    set first [expr {$row_origin + (($y0 - $row_origin - $row_height) / $row_height) * $row_height}]
    for {set row $first} {$row < $y1} {incr row $row_height} {
      if {$row + $row_height > $y0} {
        dict lappend clock_blocked $row [list $x0 $x1]
      }
    }
  }
}

# The leftmost site at or after left, counted from base, where a cell of
# the given width keeps clear of the clock wires in the row, or "" when
# none ends by limit
proc clear_of_clock {row base left width limit} {
  if {![dict exists $::clock_blocked $row]} {
    return $left
  }
  set moved 1
  while {$moved} {
    set moved 0
    foreach span [dict get $::clock_blocked $row] {
      lassign $span b0 b1
      if {$b1 > $left && $b0 < $left + $width} {
        set left [expr {$base + (($b1 - $base + $::site_width - 1) / $::site_width) * $::site_width}]
        set moved 1
      }
    }
    if {$left + $width > $limit} {
      return ""
    }
  }
  return $left
}

# The supply rules of the grid script, for new fill. The new cells are
# joined as they are made, since global_connect passes over dont_touch cells.
add_global_connection -net {VDD} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS$} -ground

proc take_space {width x y} {
  set best ""
  set best_distance 1e18
  set rows [lsort -integer [dict keys $::segments]]
  foreach row $rows {
    set row_distance [expr {abs($row - $y)}]
    if {$row_distance >= $best_distance} continue
    set index 0
    foreach segment [dict get $::segments $row] {
      lassign $segment x0 x1 orient
      if {$x1 - $x0 >= $width} {
        set left [expr {min(max($x - $width / 2, $x0), $x1 - $width)}]
        set left [expr {$x0 + (($left - $x0) / $::site_width) * $::site_width}]
        set clear [clear_of_clock $row $x0 $left $width $x1]
        if {$clear eq ""} {
          set clear [clear_of_clock $row $x0 $x0 $width $x1]
        }
        if {$clear eq ""} {
          incr index
          continue
        }
        set left $clear
        set distance [expr {$row_distance + abs($left + $width / 2 - $x)}]
        if {$distance < $best_distance} {
          set best [list $row $index $left $orient]
          set best_distance $distance
        }
      }
      incr index
    }
  }
  if {$best eq ""} {
    utl::error FLW 904 "No free row segment of [expr {$width / $::dbu}] um"
  }
  lassign $best row index left orient
  lassign [lindex [dict get $::segments $row] $index] x0 x1
  set pieces {}
  if {$left > $x0} {
    lappend pieces [list $x0 $left $orient]
  }
  if {$left + $width < $x1} {
    lappend pieces [list [expr {$left + $width}] $x1 $orient]
  }
  dict set ::segments $row [lreplace [dict get $::segments $row] $index $index {*}$pieces]

  # Fill under the cell goes, and what it leaves uncovered is filled again
  # at the end
  set kept {}
  foreach fill [dict get $::fill_at $row] {
    lassign $fill f0 f1 inst
    if {$f1 > $left && $f0 < $left + $width} {
      lappend ::removed_fill [$inst getName]
      odb::dbInst_destroy $inst
    } else {
      lappend kept $fill
    }
  }
  dict set ::fill_at $row $kept
  return [list $left $row $orient]
}

proc place_near {inst x y} {
  set width [[$inst getMaster] getWidth]
  lassign [take_space $width $x $y] left row orient
  $inst setOrient $orient
  $inst setLocation $left $row
  $inst setPlacementStatus PLACED
}

# ============================================================================
# Incremental routing
# ============================================================================
# Every net whose pins changed is routed again, after global_route
# -start_incremental was given ahead of the changes. The fill that the new
# cells left uncovered is filled again, and nowhere else.
proc route_changed {nets work} {
  set reroute {}
  set emptied {}
  foreach net [lsort -unique $nets] {
    if {[$net isSpecial]} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      lappend emptied $net
    } else {
      lappend reroute $net
    }
  }
  foreach net $emptied {
    odb::dbNet_destroy $net
  }
  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -verbose
  utl::info FLW 920 "Nets rerouted: [llength $reroute]"

  set route_options [list -output_drc [file join $work route_drc.rpt] -verbose 1]
  detailed_route {*}$route_options

  # Diodes, and a detailed route after each round that inserted one. The
  # command's own result is not a count, so the cells are counted.
  for {set round 1} {$round <= 3} {incr round} {
    set before [llength [$::block getInsts]]
    repair_antennas
    if {[llength [$::block getInsts]] == $before} break
    detailed_route {*}$route_options
  }
  check_antennas -report_file [file join $work antennas.log]
  filler_placement $::fill_masters
  global_connect
  check_placement -verbose
}
