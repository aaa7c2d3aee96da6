# ============================================================================
# scan_stitch.tcl    Eight scan chains stitched by placed location
# ============================================================================

# The flow may source this file inside a procedure.
global scan_block

set scan_block    [ord::get_db_block]
set db            [ord::get_db]
set chain_count   8
set band_height   [ord::microns_to_dbu 40]

# ----------------------------------------------------------------------------
# Pads
# ----------------------------------------------------------------------------
# Returns the pin of the pad behind a top port that faces the core.
proc pad_core_iterm {port pin} {
  global scan_block
  set bterm [$scan_block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 960 "No port $port"
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set core_iterm [[$iterm getInst] findITerm $pin]
    if {$core_iterm ne "NULL"} {
      return $core_iterm
    }
  }
  utl::error FLW 961 "No $pin pin on the pad of $port"
}

set scan_en_net [[pad_core_iterm scan_en p2c] getNet]

# ----------------------------------------------------------------------------
# Scan flip-flops by clock branch
# ----------------------------------------------------------------------------
# Before the clock tree every branch is one net: the pattern clock, a site's
# gate output, or the output of a test clock mux.
set branches {}
set flop_count 0
foreach inst [$scan_block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  dict lappend branches [$clock_net getName] $inst
  incr flop_count

  if {[[$inst findITerm SCE] getNet] ne $scan_en_net} {
    utl::error FLW 962 "[$inst getName] has its SCE off scan_en"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------
# A synchronizer's first stage is always followed by its second, so that no
# chain ends on it and it feeds no lockup latch or output mux.
set second_stage [dict create]
foreach inst [concat {*}[dict values $branches]] {
  if {![regexp {[./]stage1_q(\\?\[[0-9]+\\?\])?\$} [$inst getName]]} {
    continue
  }
  set follower {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "D" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
      lappend follower [$iterm getInst]
    }
  }
  if {[llength $follower] != 1} {
    utl::error FLW 963 "[$inst getName] feeds [llength $follower] flip-flops"
  }
  dict set second_stage $inst [lindex $follower 0]
}

# ----------------------------------------------------------------------------
# Order within a branch
# ----------------------------------------------------------------------------
# Flip-flops are visited in horizontal bands, alternately left to right and
# right to left. A first stage and its second travel as one unit.
proc band_order {insts band_height} {
  set keys {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keys [list $band $along $inst]
  }
  set order {}
  foreach key [lsort -integer -index 0 [lsort -integer -index 1 $keys]] {
    lappend order [lindex $key 2]
  }
  return $order
}

proc branch_units {insts band_height second_stage} {
  set followers [dict values $second_stage]
  set units {}
  foreach inst [band_order $insts $band_height] {
    if {$inst in $followers} {
      continue
    }
    if {[dict exists $second_stage $inst]} {
      lappend units [list $inst [dict get $second_stage $inst]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

# Cuts a list of units into parts of nearly equal flip-flop counts.
proc split_units {units parts} {
  set total 0
  foreach unit $units {
    incr total [llength $unit]
  }
  set result {}
  set part {}
  set taken 0
  foreach unit $units {
    lappend part $unit
    incr taken [llength $unit]
    if {$taken >= round(double($total) * ([llength $result] + 1) / $parts)
        && [llength $result] < $parts - 1} {
      lappend result $part
      set part {}
    }
  }
  lappend result $part
  return $result
}

# Takes the unit nearest to an anchor cell out of a list, passing over units
# that hold an excluded cell. Returns that unit and the rest of the list.
proc take_nearest {units anchor excluded} {
  lassign [$anchor getLocation] anchor_x anchor_y
  set best -1
  set best_distance inf
  set index 0
  foreach unit $units {
    set free 1
    foreach inst $unit {
      if {$inst in $excluded} {
        set free 0
      }
    }
    lassign [[lindex $unit end] getLocation] x y
    set distance [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}]
    if {$free && $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return [list [lindex $units $best] [lreplace $units $best $best]]
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# The host branch drives the host_txd pads and takes host_rxd. Every chain
# starts on the host flip-flop nearest to its host_rxd pad and ends on the
# one nearest to its host_txd pad's functional driver, so that the scan ports
# are timed and repaired like the host link's own. The driver itself would
# feed both inputs of the output mux.
set txd_drivers {}
for {set k 0} {$k < $chain_count} {incr k} {
  foreach iterm [[[pad_core_iterm "host_txd\[$k\]" c2p] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend txd_drivers [$iterm getInst]
    }
  }
}
set host_branch [[[[lindex $txd_drivers 0] findITerm CLK] getNet] getName]

# The other branches follow each other by the angle of their centre around
# the core's centre, counter-clockwise from the east edge.
set core     [$scan_block getCoreArea]
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]

set branch_keys {}
dict for {branch insts} $branches {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $insts]
  set angle [expr {atan2($sum_y / $count - $center_y, $sum_x / $count - $center_x)}]
  if {$angle < 0} {
    set angle [expr {$angle + 2 * acos(-1)}]
  }
  if {$branch ne $host_branch} {
    lappend branch_keys [list $angle $branch]
  }
  puts [format "scan_stitch: branch %-40s %5d flip-flops, centre at %6.1f degrees" \
          $branch $count [expr {$angle * 180 / acos(-1)}]]
}

set units {}
foreach key [lsort -real -index 0 $branch_keys] {
  lappend units {*}[branch_units [dict get $branches [lindex $key 1]] $band_height $second_stage]
}
set host_units [branch_units [dict get $branches $host_branch] $band_height $second_stage]

set heads {}
set tails {}
for {set k 0} {$k < $chain_count} {incr k} {
  set rxd_pad [[pad_core_iterm "host_rxd\[$k\]" p2c] getInst]
  lassign [take_nearest $host_units $rxd_pad $txd_drivers] head host_units
  lassign [take_nearest $host_units [lindex $txd_drivers $k] $txd_drivers] tail host_units
  lappend heads $head
  lappend tails $tail
}

# Each chain takes host units in order until the chains so far hold their
# share of the flip-flops, so that no chain is more than two flip-flops
# longer than another.
set chains {}
set next 0
set stitched 0
foreach head $heads body [split_units $units $chain_count] tail $tails {
  set index  [llength $chains]
  set share  [expr {round(double($flop_count) * ($index + 1) / $chain_count) - $stitched}]
  set chain  [concat $head {*}$body]
  while {$next < [llength $host_units]
         && ([llength $chain] + [llength $tail] < $share || $index == $chain_count - 1)} {
    lappend chain {*}[lindex $host_units $next]
    incr next
  }
  lappend chains [concat $chain $tail]
  incr stitched [llength [lindex $chains end]]
}

foreach chain $chains {
  if {[dict exists $second_stage [lindex $chain end]]} {
    utl::error FLW 964 "A chain ends on the first stage [[lindex $chain end] getName]"
  }
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
set latch_master [$db findMaster sg13g2_dllrq_1]
set mux_master   [$db findMaster sg13g2_mux2_1]
set tie_master   [$db findMaster sg13g2_tiehi]
set tie_pin      L_HI

# Returns the net on a pin, with a new one made for an open output.
proc pin_net {inst pin net_name} {
  global scan_block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $scan_block $net_name]
    $iterm connect $net
  }
  return $net
}

proc place_beside {inst anchor} {
  $inst setLocation {*}[$anchor getLocation]
  $inst setPlacementStatus PLACED
}

set report_dir [expr {[info exists ::env(REPORTS_DIR)] ? $::env(REPORTS_DIR) : "."}]
set listing [open [file join $report_dir scan_chains.txt] w]
puts $listing "chain\tposition\tinstance\tbranch"

set latch_total 0
for {set k 0} {$k < $chain_count} {incr k} {
  set members [lindex $chains $k]
  set previous_net [[pad_core_iterm "host_rxd\[$k\]" p2c] getNet]
  set previous_clock NULL
  set previous_inst NULL
  set latches 0
  set position 0
  set length 0

  foreach inst $members {
    set clock_net [[$inst findITerm CLK] getNet]

    # Lockup latch, open while the launching branch's clock is low
    if {$previous_clock ne "NULL" && $clock_net ne $previous_clock} {
      set latch_name "scan_lockup_${k}_${latches}"
      set latch [odb::dbInst_create $scan_block $latch_master $latch_name]
      set tie   [odb::dbInst_create $scan_block $tie_master "${latch_name}_tie"]
      set tie_net   [odb::dbNet_create $scan_block "${latch_name}_reset_n"]
      set latch_net [odb::dbNet_create $scan_block "${latch_name}_q"]
      [$tie findITerm $tie_pin] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm Q] connect $latch_net
      place_beside $latch $previous_inst
      place_beside $tie $previous_inst
      puts $listing "$k\t-\t$latch_name\t[$previous_clock getName]"
      set previous_net $latch_net
      incr latches
    }

    if {$previous_inst ne "NULL"} {
      lassign [$previous_inst getLocation] x0 y0
      lassign [$inst getLocation] x1 y1
      incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    [$inst findITerm SCD] connect $previous_net
    puts $listing "$k\t$position\t[$inst getName]\t[$clock_net getName]"
    set previous_net   [pin_net $inst Q "scan_chain_${k}_q_$position"]
    set previous_clock $clock_net
    set previous_inst  $inst
    incr position
  }

  # Output mux in front of the host_txd pad
  set pad_iterm [pad_core_iterm "host_txd\[$k\]" c2p]
  set functional_net [$pad_iterm getNet]
  set mux [odb::dbInst_create $scan_block $mux_master "scan_out_mux_$k"]
  set mux_net [odb::dbNet_create $scan_block "scan_out_$k"]
  $pad_iterm disconnect
  [$mux findITerm A0] connect $functional_net
  [$mux findITerm A1] connect $previous_net
  [$mux findITerm S]  connect $scan_en_net
  [$mux findITerm X]  connect $mux_net
  $pad_iterm connect $mux_net
  place_beside $mux $previous_inst
  foreach iterm [$functional_net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getType] eq "CORE"} {
      place_beside $mux [$iterm getInst]
    }
  }

  incr latch_total $latches
  puts [format "scan_stitch: chain %d  host_rxd\[%d\] to host_txd\[%d\]  %4d flip-flops  %d lockup latches  %5.0f um between cells" \
          $k $k $k $position $latches [ord::dbu_to_microns $length]]
}
close $listing

global_connect

puts "scan_stitch: $flop_count scan flip-flops in $chain_count chains, $latch_total lockup latches"
