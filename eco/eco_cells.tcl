# ============================================================================
# eco_cells.tcl    Placement and routing of ECO cells in place of fill
# ============================================================================

set eco_root [file dirname [file dirname [file normalize [info script]]]]

# Width that the wires routed in the held routing keep clear of the wires
# of guarded nets (clock nets and nets of critical paths), on each side
# (um). None: with 0.5 um (one free track) around the 2,130 guarded nets,
# 192 of the 240 violations left after the first round of run eco_6 were
# against those blockages, since the held nets routed again had run beside
# clock wires. The changed nets keep twice the spacing from every wire
# instead (rule eco_spacing below).
set held_guard_clearance 0

# Iterations of the detailed router in the held routing, and its rounds.
# The router's default, 64, spends hours on violations that only a held
# net's release can clear: a test on 40 rerouted nets of the capacity
# controller stood at 5 violations from the 10th iteration to the 49th, and
# in run eco_6 the first round stood at 72 violations from the 12th to the
# 16th, whose last iteration alone took over 20 minutes. So one round of 10
# iterations is spliced, and the detailed router of this session then
# clears what is left, free to move the wires next to each violation only.
set held_route_iterations 10
set held_rounds 1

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

# Clock wires that new cells keep 2 um clear of, on Metal1 to Metal3, by
# row. A new cell under or beside a clock wire makes the router move the
# wire for pin access, which changes the tree's delays.
set clock_margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
set clock_blocked [dict create]
set row_origin [tcl::mathfunc::min {*}[dict keys $segments]]

proc block_wires {nets {margin ""} {top_level 3}} {
  if {$margin eq ""} {
    set margin $::clock_margin
  }
  foreach net $nets {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    set last ""
    set low 0
    while {1} {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} break
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set last ""
        set low [expr {[[$decoder getLayer] getRoutingLevel] <= $top_level}]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        set low [expr {[[$decoder getLayer] getRoutingLevel] <= $top_level}]
      }
      if {$op != $odb::dbWireDecoder_POINT && $op != $odb::dbWireDecoder_POINT_EXT} continue
      lassign [$decoder getPoint] x y
      if {$last eq ""} {
        set last [list $x $y]
      }
      lassign $last lx ly
      set last [list $x $y]
      if {!$low} continue
      set x0 [expr {min($x, $lx) - $margin}]
      set x1 [expr {max($x, $lx) + $margin}]
      set y0 [expr {min($y, $ly) - $margin}]
      set y1 [expr {max($y, $ly) + $margin}]
      set first [expr {$::row_origin + (($y0 - $::row_origin - $::row_height) / $::row_height) * $::row_height}]
      for {set row $first} {$row < $y1} {incr row $::row_height} {
        if {$row + $::row_height > $y0} {
          dict lappend ::clock_blocked $row [list $x0 $x1]
        }
      }
    }
  }
}

set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
block_wires $clock_nets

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

# Fill under a cell that stands already goes
proc clear_fill_under {inst} {
  set box [$inst getBBox]
  foreach row [dict keys $::fill_at] {
    if {$row < [$box yMin] || $row >= [$box yMax]} continue
    set kept {}
    foreach fill [dict get $::fill_at $row] {
      lassign $fill f0 f1 fill_inst
      if {$f1 > [$box xMin] && $f0 < [$box xMax]} {
        lappend ::removed_fill [$fill_inst getName]
        odb::dbInst_destroy $fill_inst
      } else {
        lappend kept $fill
      }
    }
    dict set ::fill_at $row $kept
  }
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
# ============================================================================
# Splice of the held routing's wires
# ============================================================================
# A wire is copied item by item, from the scratch database's decoder into
# this database's encoder, with every layer, via, rule, pin and junction
# looked up here by name.
proc copy_wire {source net} {
  set tech [ord::get_db_tech]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$source getWire]

  # The decoder's rectangle reads into reference arguments, which the Tcl
  # interface cannot pass, so the patches are read from the wire's own
  # items: opcode 14 (a rectangle) with its four offsets, in wire order.
  set source_wire [$source getWire]
  set rects {}
  for {set index 0} {$index < [$source_wire length]} {incr index} {
    if {([$source_wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$source_wire getData $index] [$source_wire getData [expr {$index + 1}]] \
                       [$source_wire getData [expr {$index + 2}]] [$source_wire getData [expr {$index + 3}]]]
    }
  }
  set rect_index 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  set items 0
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    incr items
    # A path's rule follows the path
    set rule ""
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set kind $op
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      if {$op != $odb::dbWireDecoder_PATH} {
        set from [$decoder getJunctionValue]
        if {![info exists junction($from)]} {
          utl::error FLW 925 "Wire of [$net getName]: junction $from before its point"
        }
        set from $junction($from)
      }
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
        set source_rule [$decoder getRule]
        set ndr [$::block findNonDefaultRule [[$source_rule getNonDefaultRule] getName]]
        if {$ndr eq "NULL"} {
          utl::error FLW 926 "Wire of [$net getName]: no rule [[$source_rule getNonDefaultRule] getName]"
        }
        set rule [$ndr getLayerRule $layer]
      }
      set args [expr {$rule eq "" ? {} : [list $rule]}]
      if {$kind == $odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $type {*}$args
      } elseif {$kind == $odb::dbWireDecoder_JUNCTION} {
        $encoder newPath $from $type {*}$args
      } elseif {$kind == $odb::dbWireDecoder_SHORT} {
        $encoder newPathShort $from $layer $type {*}$args
      } else {
        $encoder newPathVirtualWire $from $layer $type {*}$args
      }
      continue
    }
    set id [$decoder getJunctionId]
    if {$op == $odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
      set junction($id) [$encoder addPoint $x $y]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y ext
      set junction($id) [$encoder addPoint $x $y $ext]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      set via [$tech findVia [[$decoder getTechVia] getName]]
      if {$via eq "NULL"} {
        utl::error FLW 927 "Wire of [$net getName]: no via [[$decoder getTechVia] getName]"
      }
      set junction($id) [$encoder addTechVia $via]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      set source_via [$decoder getVia]
      set via [$::block findVia [$source_via getName]]
      if {$via eq "NULL"} {
        set via [odb::dbVia_copy $::block $source_via]
      }
      set junction($id) [$encoder addVia $via]
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$rect_index >= [llength $rects]} {
        utl::error FLW 938 "Wire of [$net getName]: more rectangles than its items hold"
      }
      lassign [lindex $rects $rect_index] x1 y1 x2 y2
      incr rect_index
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set source_iterm [$decoder getITerm]
      set inst [$::block findInst [[$source_iterm getInst] getName]]
      set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
      if {[$iterm getNet] ne $net} {
        utl::error FLW 928 "Wire of [$net getName] reaches [[$inst getName]] [[$iterm getMTerm] getName], not on it"
      }
      $encoder addITerm $iterm
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 929 "Wire of [$net getName]: item $op not copied"
    }
  }
  $encoder end
  if {$rect_index != [llength $rects]} {
    utl::error FLW 939 "Wire of [$net getName]: [llength $rects] rectangles in its items, $rect_index decoded"
  }
  return $items
}

# Cells that the held routing's antenna repair added are made here too, in
# place of fill; then every routed net takes its wire from the scratch
# database, and every other cell must stand where it stands here.
proc splice_wires {path nets} {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $path
  set source_block [[$scratch getChip] getBlock]
  set added 0
  foreach source_inst [$source_block getInsts] {
    set inst [$::block findInst [$source_inst getName]]
    if {$inst ne "NULL"} {
      if {[$inst getLocation] ne [$source_inst getLocation] || [$inst getOrient] ne [$source_inst getOrient]} {
        utl::error FLW 932 "Held routing moved [$inst getName]"
      }
      continue
    }
    set master [[ord::get_db] findMaster [[$source_inst getMaster] getName]]
    set inst [odb::dbInst_create $::block $master [$source_inst getName]]
    lassign [$source_inst getLocation] x y
    $inst setOrient [$source_inst getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    clear_fill_under $inst
    foreach source_iterm [$source_inst getITerms] {
      set source_net [$source_iterm getNet]
      if {$source_net eq "NULL"} continue
      set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
      $iterm connect [$::block findNet [$source_net getName]]
    }
    incr added
  }
  set items 0
  foreach net $nets {
    set source_net [$source_block findNet [$net getName]]
    if {$source_net eq "NULL" || [$source_net getWire] eq "NULL"} {
      utl::error FLW 933 "Held routing gave no wire for [$net getName]"
    }
    incr items [copy_wire $source_net $net]
  }
  utl::info FLW 934 "Spliced the wires of [llength $nets] nets ($items items); $added cells added by antenna repair"
  odb::dbDatabase_destroy $scratch
}

# Every net whose pins changed is routed again, and only those. The fill
# that the new cells left uncovered is filled again, and nowhere else.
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

  # The rerouted nets keep twice the minimum spacing on Metal2 to Metal5,
  # since in run eco_3 the coupling of new wires cost a spine clock net
  # 3.7 fF and a grant-path net of site 3's merge queue 1.5 fF. Clock nets
  # keep the rule that the tree gave them.
  set rule [$::block findNonDefaultRule eco_spacing]
  if {$rule eq "NULL"} {
    set spacing {}
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      lappend spacing $layer [expr {2.0 * [ord::dbu_to_microns [$tech_layer getSpacing]]}]
    }
    create_ndr -name eco_spacing -spacing $spacing
  }
  set spaced 0
  foreach net $reroute {
    if {[$net getSigType] eq "CLOCK" || [$net getNonDefaultRule] ne "NULL"} continue
    assign_ndr -ndr eco_spacing -net [$net getName]
    incr spaced
  }
  utl::info FLW 923 "Twice the spacing on $spaced rerouted nets"

  foreach net $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  utl::info FLW 920 "Nets rerouted: [llength $reroute]"

  # The changed nets are routed in a scratch session with every other net
  # held as special wiring (eco/held_route.py), and their wiring is then
  # copied into this database. Routed here, the detailed router also moved
  # neighbouring wires that the patch never touched: in run eco_4 a buffer
  # net of site 3's merge queue on the grant path took 1.5 fF from such a
  # neighbour.
  # A round that leaves violations against held nets routes those nets too
  # in the next one; a round with no violation, or the third, is spliced.
  set log [file join $work held_route.log]
  file delete $log

  # Nets that the held routing never moves and keeps new wires clear of:
  # the clock nets, and the nets of paths within 0.5 ns of setup that the
  # patch session listed
  set guarded_file [file join $work held_guarded.txt]
  set list [open $guarded_file w]
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
      puts $list [$net getName]
    }
  }
  set critical_file [setting HELD_CRITICAL ""]
  if {$critical_file ne ""} {
    set file [open $critical_file r]
    puts -nonewline $list [read $file]
    close $file
  }
  close $list
  for {set round 1} {1} {incr round} {
    set def [file join $work held.def]
    write_def $def
    set list [open [file join $work held_nets.txt] w]
    foreach net $reroute {
      puts $list [$net getName]
    }
    close $list
    set ::env(HELD_DEF)    $def
    set ::env(HELD_NETS)   [file join $work held_nets.txt]
    set ::env(HELD_OUTPUT) [file join $work held.odb]
    set ::env(HELD_WORK)   $work
    set ::env(HELD_FLOW)   [file join $::eco_root flow]
    set ::env(HELD_THREADS) [setting THREADS [setting ECO_THREADS 4]]
    set ::env(HELD_GUARD_CLEARANCE) $::held_guard_clearance
    set ::env(HELD_GUARDED) $guarded_file
    set ::env(HELD_ROUTE_OPTIONS) "-droute_end_iter $::held_route_iterations"
    set ::env(HELD_LAST) 0
    if {[catch {exec openroad -python -no_splash -exit [file join $::eco_root eco held_route.py] \
                  >> $log 2>@1} message]} {
      utl::error FLW 924 "Held routing failed ($message), see $log"
    }
    file delete $def

    # Held nets over the new pins were routed too
    set file [open [file join $work held_routed.txt] r]
    set names [split [string trim [read $file]] \n]
    close $file
    foreach name $names {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 940 "Held routing routed a net $name that is not here"
      }
      if {$net ni $reroute} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        lappend reroute $net
      }
    }
    set file [open [file join $work held_violations.txt] r]
    set lines [split [string trim [read $file]] \n]
    close $file
    set violations [lindex $lines 0]
    set released {}
    foreach name [lrange $lines 1 end] {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 935 "Held routing names a net $name that is not here"
      }
      lappend released $net
    }
    utl::info FLW 936 "Held routing round $round: [llength $reroute] nets, $violations violations, [llength $released] held nets in them"
    if {$violations == 0 || [llength $released] == 0 || $round == $::held_rounds} break
    foreach net $released {
      odb::dbWire_destroy [$net getWire]
      lappend reroute $net
    }
  }
  splice_wires [file join $work held.odb] $reroute
  utl::info FLW 937 "Nets routed in the held routing: [llength $reroute]"
  if {$violations == 0} {
    check_antennas -report_file [file join $work antennas.log]
    filler_placement $::fill_masters
    global_connect
    check_placement -verbose
    return
  }

  # What the held routing left is cleared here, then diodes, and a detailed
  # route after each round that inserted one. The command's own result is
  # not a count, so the cells are counted.
  global_route -end_incremental -verbose
  set route_options [list -output_drc [file join $work route_drc.rpt] -verbose 1]
  detailed_route {*}$route_options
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
