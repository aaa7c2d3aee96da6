# ============================================================================
# post_cts.tcl    Branch balance and timing repair on the built tree
# ============================================================================

# The flow sources this file inside a procedure once the tree is built and
# placed. SDC_FILE is no longer set at this stage, so the flow's SDC is found
# beside this file unless POST_CTS_SDC names another.

# ----------------------------------------------------------------------------
# Constraints on the propagated tree
# ----------------------------------------------------------------------------
set ::clock_tree_built 1
if {[info exists ::env(POST_CTS_SDC)]} {
  set sdc_file $::env(POST_CTS_SDC)
} else {
  set sdc_file [file join [file dirname [file normalize [info script]]] sdc blida_tpe_flow.sdc]
}
read_sdc $sdc_file
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Long clock wires
# ----------------------------------------------------------------------------
# The tree builder leaves some sinks and leaf buffers up to 700 um from their
# driver across the macros, with clock-pin slews up to 0.46 ns at the fast
# corner. Such wires are buffered before the branches are balanced.
repair_clock_nets -max_wire_length 400
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock fanout
# ----------------------------------------------------------------------------
# Where a tree has only a few clusters, the tree builder hangs up to 16 of
# them on its root buffer, over the kit's fanout limit of 8. The loads of
# such a net are split by position between new buffers of one level, so
# that every load of the net keeps the same depth.
set fanout_limit 8
set split_index  0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set driver ""
  set loads  {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] <= $fanout_limit} continue
  if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue

  set count [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
  set per   [expr {([llength $loads] + $count - 1) / $count}]
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] ok ax ay
    lassign [$b getAvgXY] ok bx by
    expr {$ax + $ay < $bx + $by ? -1 : ($ax + $ay > $bx + $by ? 1 : 0)}
  }}} $loads]
  for {set first 0} {$first < [llength $sorted]} {incr first $per} {
    set chunk [lrange $sorted $first [expr {$first + $per - 1}]]
    set sum_x 0
    set sum_y 0
    foreach iterm $chunk {
      lassign [$iterm getAvgXY] ok x y
      incr sum_x $x
      incr sum_y $y
    }
    incr split_index
    set name   clk_split_$split_index
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_buf_16] $name]
    set output [odb::dbNet_create [ord::get_db_block] ${name}_net]
    $output setSigType CLOCK
    $buffer setLocation [expr {$sum_x / [llength $chunk]}] [expr {$sum_y / [llength $chunk]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $output
    }
  }
}
global_connect
utl::info FLW 972 "Clock fanout split added $split_index buffers"
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Branch balance
# ----------------------------------------------------------------------------
# The tree builder balances each leaf net on its own, so the bands, gates and
# memory taps end at different delays. Every sink belongs to the group of the
# first hand-built cell above it (a cell named clk_* by the clock script, or
# a clock gate). Register groups of a clock are delayed by buffers ahead of
# their first cell up to the latest group's mean arrival. Memory pins of
# pat_clk are delayed up to the earliest register, at the early end.
proc clock_group {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match clk_* [$driver getName]] || [string match sg13g2_*lgcp* $master]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
}

proc group_arrivals {clock} {
  set groups [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[get_name [get_property $pin clocks]] ne $clock} continue
    set group [clock_group $pin]
    if {$group eq ""} continue
    set kind [expr {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] ? "memory" : "register"}]
    dict lappend groups [list $kind $group] [get_property $pin arrival_max_rise]
  }
  return $groups
}

proc delay_group {root index} {
  set block [ord::get_db_block]
  set input [expr {[$root findITerm A] ne "NULL" ? [$root findITerm A] : [$root findITerm CLK]}]
  set from  [$input getNet]
  set name  clk_balance_$index
  set inst  [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
  set net   [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation {*}[$root getLocation]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $from
  $input disconnect
  $input connect $net
  [$inst findITerm X] connect $net
}

# Hand-built cells above a cell, up to the clock source
proc upstream_roots {root} {
  set found {}
  while {1} {
    set input [expr {[$root findITerm A] ne "NULL" ? [$root findITerm A] : [$root findITerm CLK]}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $found
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $found
    }
    lappend found [$driver getName]
    set root $driver
  }
}

# Targets are fixed in the first round, so that no overshoot ratchets them
# up. A round adds as many buffers as the gap holds at 0.12 ns each, which
# is above one buffer's delay, and single buffers once the gap is small.
set tolerance 0.05
set added 0
set targets [dict create]
for {set round 1} {$round <= 16} {incr round} {
  set early_groups [dict create]
  foreach clock {pat_clk ret_clk host_clk} {
    set groups [group_arrivals $clock]
    set latest   -1e9
    set earliest 1e9
    dict for {key arrivals} $groups {
      if {[lindex $key 0] ne "register"} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      set latest   [expr {max($latest, $mean)}]
      set earliest [expr {min($earliest, [tcl::mathfunc::min {*}$arrivals])}]
    }
    if {![dict exists $targets $clock]} {
      dict set targets $clock $latest
    }

    # A group whose root stands above another group's root is left as it
    # is, since a delay ahead of it would delay the other group too. Repair
    # buffers on a long branch net can leave a few registers on such a root.
    set above [dict create]
    dict for {key arrivals} $groups {
      foreach name [upstream_roots [lindex $key 1]] {
        dict set above $name 1
      }
    }
    dict for {key arrivals} $groups {
      lassign $key kind root
      if {[dict exists $above [$root getName]]} continue
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      if {$kind eq "register"} {
        set gap [expr {[dict get $targets $clock] - $mean}]
      } elseif {$clock eq "pat_clk"} {
        set gap [expr {$earliest - $mean}]
      } else {
        continue
      }
      if {$gap > $tolerance} {
        dict set early_groups $root [expr {max(1, int($gap / 0.12))}]
      }
    }
  }
  if {[dict size $early_groups] == 0} break
  dict for {root count} $early_groups {
    for {set i 0} {$i < $count} {incr i} {
      delay_group $root [incr added]
    }
  }
  global_connect
  estimate_parasitics -placement
}
utl::info FLW 970 "Branch balance added $added buffers in [expr {$round - 1}] rounds"
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Drive output hold
# ----------------------------------------------------------------------------
# The forwarded drv_clk rises at its pad later than a site pad's data falls
# (0.6 ns) or its driver turns off (2.2 ns slow, 1.0 ns fast), and its lead
# covers only part of that. Timing repair can't see it, because with both
# corners loaded it mixes the forwarded clock's latencies. So each drive
# register gets a chain of delay cells at its output instead, sized from
# single-corner timing: two cells for data, four for a DQ enable.
set delay_cell   sg13g2_dlygate4sd3_1
set delay_stages [dict create c2p 2 c2p_en 4]

# The register behind a pad pin, through buffers and, for a DQ enable, the
# gate that releases the pads in scan shift. That gate's other input comes
# from the scan_en pad, where the search ends.
proc drive_register {net} {
  set driver ""
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || [string match sg13g2_IOPad* [[$driver getMaster] getName]]} {
    return ""
  }
  if {[[$driver getMaster] isSequential]} {
    return $driver
  }
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set register [drive_register [$input getNet]]
      if {$register ne ""} {
        return $register
      }
    }
  }
  return ""
}

set drive_registers [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![string match site* [$bterm getName]]} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set pad [$iterm getInst]
    foreach pin {c2p c2p_en} {
      set input [$pad findITerm $pin]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} continue
      set register [drive_register [$input getNet]]
      if {$register ne ""} {
        dict set drive_registers [$register getName] [list $register [dict get $delay_stages $pin]]
      }
    }
  }
}

set index 0
dict for {name entry} $drive_registers {
  lassign $entry register stages
  set output [$register findITerm Q]
  set net [$output getNet]
  $output disconnect
  set from [odb::dbNet_create [ord::get_db_block] drive_delay_[incr index]_net]
  $output connect $from
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set cell [odb::dbInst_create [ord::get_db_block] \
                [[ord::get_db] findMaster $delay_cell] drive_delay_${index}_$stage]
    $cell setLocation {*}[$register getLocation]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $from
    if {$stage < $stages} {
      set from [odb::dbNet_create [ord::get_db_block] drive_delay_${index}_${stage}_net]
    } else {
      set from $net
    }
    [$cell findITerm X] connect $from
    set_dont_touch [get_cells [$cell getName]]
  }
}
utl::info FLW 971 "Delay chains on [dict size $drive_registers] drive registers"
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Setup and hold repair
# ----------------------------------------------------------------------------
repair_timing_helper

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
