# ============================================================================
# cts.tcl    Clock trunks, branches and taps ahead of the tree builder
# ============================================================================

# The flow sources this file inside a procedure, ahead of
# clock_tree_synthesis. The upper levels of every tree are built here, and
# the tree builder gets only the nets below them, appended to CTS_ARGS.

global bank_west bank_east bank_south band_south

set block [ord::get_db_block]

set trunk_cell  sg13g2_buf_16
set branch_cell sg13g2_buf_16
set tap_cell    sg13g2_buf_8
set step        450

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [[$iterm getInst] getBBox]
  }
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc centroid {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $iterms]
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Nearest point 5 um inside the core
proc in_core {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max($x, [um [$core xMin]] + 5), [um [$core xMax]] - 5)}]
  set y [expr {min(max($y, [um [$core yMin]] + 5), [um [$core yMax]] - 5)}]
  return [list $x $y]
}

# Nearest point at least 10 um clear of every macro
proc clear_of_macros {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set x0 [expr {[um [$box xMin]] - 10}]
    set y0 [expr {[um [$box yMin]] - 10}]
    set x1 [expr {[um [$box xMax]] + 10}]
    set y1 [expr {[um [$box yMax]] + 10}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                    [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# On the cell grid. The flow legalizes once the tree is built.
proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [in_core $x $y] x y
  $inst setLocation [expr {round($x / 0.48) * round(0.48 * $dbu)}] \
                    [expr {round($y / 0.42) * round(0.42 * $dbu)}]
  $inst setPlacementStatus PLACED
}

# New buffer at (x, y) fed from from_net. The loads move to its output net,
# which is returned.
proc add_buffer {name cell x y from_net loads} {
  set block  [ord::get_db_block]
  set inst   [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net    [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  place_at $inst $x $y
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$inst findITerm A] connect $from_net
  [$inst findITerm X] connect $net
  return $net
}

# Buffers evenly along an L from (x0, y0) to (x1, y1), in x first (order xy)
# or in y first (yx), at least stages of them and at most step um apart.
# The last drives loads. Returns the chain's nets, the last one first.
proc add_chain {prefix cell step stages order x0 y0 x1 y1 from_net loads} {
  set length_x [expr {abs($x1 - $x0)}]
  set length_y [expr {abs($y1 - $y0)}]
  set length   [expr {$length_x + $length_y}]
  set count    [expr {max($stages, int(ceil($length / double($step))))}]
  set nets {}
  set net $from_net
  for {set i 1} {$i <= $count} {incr i} {
    set along [expr {$length * $i / double($count)}]
    if {$order eq "xy"} {
      set dx [expr {min($along, $length_x)}]
      set dy [expr {max(0.0, $along - $length_x)}]
    } else {
      set dy [expr {min($along, $length_y)}]
      set dx [expr {max(0.0, $along - $length_y)}]
    }
    set x [expr {$x1 >= $x0 ? $x0 + $dx : $x0 - $dx}]
    set y [expr {$y1 >= $y0 ? $y0 + $dy : $y0 - $dy}]
    set net [add_buffer ${prefix}_$i $cell $x $y $net [expr {$i == $count ? $loads : {}}]]
    set nets [linsert $nets 0 $net]
  }
  return $nets
}

proc chain_stages {step x0 y0 x1 y1} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  return [expr {max(1, int(ceil($length / double($step))))}]
}

# Pin of the pad cell behind a chip port
proc pad_iterm {port pin} {
  foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  utl::error FLW 962 "No pad cell behind port $port"
}

# Loads of a clock net by kind, told apart by their masters
proc split_loads {net} {
  set kinds [dict create flop {} macro {} gate {} mux {} pad {} other {}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      dict lappend kinds macro $iterm
    } elseif {[string match sg13g2_IOPad* $name]} {
      dict lappend kinds pad $iterm
    } elseif {[string match sg13g2_*lgcp* $name]} {
      dict lappend kinds gate $iterm
    } elseif {[string match sg13g2_mux2* $name]} {
      dict lappend kinds mux $iterm
    } elseif {[regexp {^sg13g2_(s?df|dl)} $name]} {
      dict lappend kinds flop $iterm
    } else {
      dict lappend kinds other $iterm
    }
  }
  dict for {kind iterms} $kinds {
    if {$kind eq "other" && [llength $iterms] > 0} {
      utl::warn FLW 961 "[$net getName] has [llength $iterms] loads of no known clock kind"
    }
  }
  return $kinds
}

# Band of a point: the south band lies below the bank rows, the west band
# and the east strip beside the bank columns, the spine between them.
proc band_of {x y} {
  global bank_west bank_east band_south
  if {$y < $band_south} {
    return south
  } elseif {$x < $bank_west} {
    return west
  } elseif {$x > $bank_east} {
    return east
  }
  return spine
}

# Sinks by band, with a part of fewer than 16 sinks joined to the largest
proc split_by_band {iterms} {
  set parts [dict create]
  foreach iterm $iterms {
    dict lappend parts [band_of {*}[iterm_xy $iterm]] $iterm
  }
  set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {
    expr {[llength $a] - [llength $b]}}}} $parts] end-1]
  dict for {band part} $parts {
    if {$band ne $largest && [llength $part] < 16} {
      dict set parts $largest [concat [dict get $parts $largest] $part]
      dict unset parts $band
    }
  }
  return $parts
}

# ----------------------------------------------------------------------------
# Floorplan landmarks
# ----------------------------------------------------------------------------
set banks {}
foreach inst [$block getInsts] {
  if {[string match RM_IHPSG13_1P_1024x64* [[$inst getMaster] getName]]} {
    lappend banks $inst
  }
}

set bank_west  1e9
set bank_east  -1e9
set bank_south 1e9
set bank_north -1e9
foreach bank $banks {
  set box [$bank getBBox]
  set bank_west  [expr {min($bank_west, [um [$box xMin]])}]
  set bank_east  [expr {max($bank_east, [um [$box xMax]])}]
  set bank_south [expr {min($bank_south, [um [$box yMin]])}]
  set bank_north [expr {max($bank_north, [um [$box yMax]])}]
}

# The south band ends at the top of the pattern memories below the bank
# rows. The channel above them belongs to the bands beside it, since the
# west pattern memory's pins, and its fetch registers, face that channel.
set band_south 0
foreach inst [$block getInsts] {
  set top [um [[$inst getBBox] yMax]]
  if {[[$inst getMaster] isBlock] && $top < $bank_south} {
    set band_south [expr {max($band_south, $top)}]
  }
}
if {$band_south == 0} {
  set band_south $bank_south
}
utl::info FLW 961 [format "South band below %.1f um" $band_south]

# The spine is the gap between the bank columns and the mid-channel the gap
# between the bank rows. The trunk ends where they cross.
set spine_west    $bank_west
set spine_east    $bank_east
set channel_south $bank_south
set channel_north $bank_north
set middle_x [expr {($bank_west + $bank_east) / 2}]
set middle_y [expr {($bank_south + $bank_north) / 2}]
foreach bank $banks {
  set box [$bank getBBox]
  if {[um [$box xMax]] < $middle_x} {
    set spine_west [expr {max($spine_west, [um [$box xMax]])}]
  } else {
    set spine_east [expr {min($spine_east, [um [$box xMin]])}]
  }
  if {[um [$box yMax]] < $middle_y} {
    set channel_south [expr {max($channel_south, [um [$box yMax]])}]
  } else {
    set channel_north [expr {min($channel_north, [um [$box yMin]])}]
  }
}
set cross_x [expr {($spine_west + $spine_east) / 2}]
set cross_y [expr {($channel_south + $channel_north) / 2}]

utl::info FLW 960 [format "Centre of the cross at (%.1f, %.1f) um" $cross_x $cross_y]

set tree_nets {}

# ============================================================================
# pat_clk
# ============================================================================
set pat_root  [[pad_iterm pat_clk p2c] getNet]
set pat_loads [split_loads $pat_root]
lassign [iterm_xy [pad_iterm pat_clk p2c]] pad_x pad_y

# ----------------------------------------------------------------------------
# Sinks by band
# ----------------------------------------------------------------------------
# A clock gate whose registers lie in more than one band is copied, one gate
# for each band, so that no gated tree crosses the macro columns. A copy
# shares the enable and test enable of its original. Each gate stands at the
# centre of its own registers, where its tree starts.
set band_flops  [dict create west {} south {} east {} spine {}]
set band_macros [dict create west {} south {} east {} spine {}]
set band_gates  [dict create west {} south {} east {} spine {}]
foreach iterm [dict get $pat_loads flop] {
  dict lappend band_flops [band_of {*}[iterm_xy $iterm]] $iterm
}
foreach iterm [dict get $pat_loads macro] {
  dict lappend band_macros [band_of {*}[iterm_xy $iterm]] $iterm
}
foreach iterm [dict get $pat_loads gate] {
  set gate      [$iterm getInst]
  set gated_net [[$gate findITerm GCLK] getNet]
  set parts     [split_by_band [dict get [split_loads $gated_net] flop]]
  set first     1
  dict for {band part} $parts {
    if {$first} {
      set copy $gate
      set net  $gated_net
      set first 0
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$band"]
      set net  [odb::dbNet_create $block "[$gated_net getName]_$band"]
      $net setSigType CLOCK
      foreach pin {GATE SCE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $net
      foreach load $part {
        $load disconnect
        $load connect $net
      }
    }
    place_at $copy {*}[clear_of_macros {*}[centroid $part]]
    dict lappend band_gates $band [$copy findITerm CLK]
    lappend tree_nets [$net getName]
  }
}

# A band is entered at the centre of its registers, and the spine at the
# centre of the cross.
set entry [dict create spine [list $cross_x $cross_y]]
foreach band {west south east} {
  set sinks [concat [dict get $band_flops $band] [dict get $band_gates $band]]
  if {[llength $sinks] == 0} {
    dict set entry $band [list $cross_x $cross_y]
  } else {
    dict set entry $band [in_core {*}[centroid $sinks]]
  }
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# Down the spine from the pad to the centre of the cross
set trunk_nets [add_chain clk_trunk $trunk_cell $step 1 yx \
                  $cross_x $pad_y $cross_x $cross_y $pat_root {}]
set centre_net [lindex $trunk_nets 0]

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# West and east run along the mid-channel first, south down the spine. Every
# branch gets the stage count of the longest, so that each band sees the same
# number of cells from the pad. The last stage drives the band's ungated
# registers. The net before it feeds the band's clock gates, its memory taps
# and the forwarded clock, so that a gate stands level with that last stage.
set branch_stages 1
dict for {band point} $entry {
  set branch_stages [expr {max($branch_stages,
                                [chain_stages $step $cross_x $cross_y {*}$point])}]
}
set branch_stages [expr {max(2, $branch_stages)}]

set branch_feed [dict create]
foreach band {west south east spine} {
  set order [expr {$band eq "south" ? "yx" : "xy"}]
  set nets [add_chain clk_$band $branch_cell $step $branch_stages $order \
              $cross_x $cross_y {*}[dict get $entry $band] $centre_net \
              [dict get $band_flops $band]]
  lappend tree_nets [[lindex $nets 0] getName]
  set feed [lindex $nets 1]
  dict set branch_feed $band $feed
  foreach iterm [dict get $band_gates $band] {
    $iterm disconnect
    $iterm connect $feed
  }
}

# ----------------------------------------------------------------------------
# Memory clock pins
# ----------------------------------------------------------------------------
# Each memory clock pin gets its own buffer beside it, fed from the level
# above its band's registers. The pin then arrives at the early end of the
# skew window, which helps the memory read paths and the memory input holds.
foreach band {west south east spine} {
  set index 0
  foreach iterm [dict get $band_macros $band] {
    lassign [iterm_xy $iterm] x y
    incr index
    add_chain clk_${band}_memory_$index $tap_cell $step 1 xy \
      {*}[dict get $entry $band] $x $y [dict get $branch_feed $band] [list $iterm]
  }
}

# ----------------------------------------------------------------------------
# Forwarded drive clock
# ----------------------------------------------------------------------------
# drv_clk leaves from the south-west end of the tree, taken from the level
# above the nearest band's registers, so that its pad input leads the drive
# registers. pat_clk also reaches the test clock muxes from here.
set drv_pin [pad_iterm drv_clk c2p]
lassign [in_core {*}[iterm_xy $drv_pin]] drv_x drv_y
set drv_band south
foreach band {west south} {
  lassign [dict get $entry $band] x y
  lassign [dict get $entry $drv_band] best_x best_y
  if {abs($x - $drv_x) + abs($y - $drv_y) < abs($best_x - $drv_x) + abs($best_y - $drv_y)} {
    set drv_band $band
  }
}
set drv_order [expr {$drv_band eq "south" ? "xy" : "yx"}]
set drv_net [lindex [add_chain clk_drv $branch_cell $step 1 $drv_order \
                       {*}[dict get $entry $drv_band] $drv_x $drv_y \
                       [dict get $branch_feed $drv_band] [list $drv_pin]] 0]

# ============================================================================
# ret_clk
# ============================================================================
# The return clock's mux stands at the centre of the cross, where the
# pattern clock's trunk ends, and a chain brings the return clock to it from
# its pad in the south-west corner. A branch runs from the mux to the centre
# of each site's return registers, along the mid-channel to sites 0 and 1
# and down the spine to sites 2 and 3, and every branch has the stage count
# of the longest, so that the four sites are clocked level. The last stage
# of a branch drives its site's leaf tree. In shift the mux takes the
# trunk's end, so that the return registers are clocked about as late as
# the drive registers. Stages stand up to 900 um apart, which a buf_16
# drives with a clean edge.
set ret_pin [pad_iterm ret_clk p2c]
set ret_mux [lindex [dict get [split_loads [$ret_pin getNet]] mux] 0]
set ret_inst [$ret_mux getInst]
set ret_net [[$ret_inst findITerm X] getNet]
set ret_step 900
lassign [in_core {*}[iterm_xy $ret_pin]] ret_x ret_y
lassign [clear_of_macros $cross_x $cross_y] mux_x mux_y
place_at $ret_inst $mux_x $mux_y
add_chain clk_ret_pad $branch_cell $ret_step 1 yx $ret_x $ret_y $mux_x $mux_y \
  [$ret_pin getNet] [list $ret_mux]

set site_loads [dict create]
set loose {}
foreach iterm [$ret_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  if {[regexp {g_site\\?\[(\d)\\?\]} [[$iterm getInst] getName] -> site]} {
    dict lappend site_loads $site $iterm
  } else {
    lappend loose $iterm
  }
}

# Return registers outside the sites join the nearest site.
set site_centre [dict create]
dict for {site loads} $site_loads {
  dict set site_centre $site [centroid $loads]
}
foreach iterm $loose {
  lassign [iterm_xy $iterm] x y
  set nearest ""
  dict for {site centre} $site_centre {
    lassign $centre cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $site
      set best $distance
    }
  }
  dict lappend site_loads $nearest $iterm
}

set ret_stages 1
dict for {site loads} $site_loads {
  dict set site_centre $site [clear_of_macros {*}[centroid $loads]]
  set ret_stages [expr {max($ret_stages, [chain_stages $ret_step $mux_x $mux_y {*}[dict get $site_centre $site]])}]
}
foreach site [lsort [dict keys $site_loads]] {
  lassign [dict get $site_centre $site] x y
  lassign [centroid [dict get $site_loads $site]] load_x load_y
  set order [expr {[band_of $load_x $load_y] eq "south" ? "yx" : "xy"}]
  set net [lindex [add_chain clk_ret_site$site $branch_cell $ret_step $ret_stages $order \
                     $mux_x $mux_y $x $y $ret_net [dict get $site_loads $site]] 0]
  lappend tree_nets [$net getName]
  utl::info FLW 964 [format "ret_clk site %s: %d registers, %d stages to (%.0f, %.0f)" \
                       $site [llength [dict get $site_loads $site]] $ret_stages $x $y]
}
set ret_feed $centre_net

# ============================================================================
# host_clk
# ============================================================================
# The host clock stays in the east strip. host_tx_clk leaves its pad from
# the level above the host registers, so that it leads them as drv_clk does.
set host_pin [pad_iterm host_clk p2c]
set host_mux [lindex [dict get [split_loads [$host_pin getNet]] mux] 0]
set host_net [[[$host_mux getInst] findITerm X] getNet]
set host_loads [split_loads $host_net]
lassign [iterm_xy $host_mux] mux_x mux_y
set host_tx_pin [lindex [dict get $host_loads pad] 0]

# Host registers outside the east strip get a tree of their own, fed along
# a chain from the mux, so that the strip's tree stays local.
set host_sinks [concat [dict get $host_loads flop] [dict get $host_loads macro]]
dict for {band part} [split_by_band $host_sinks] {
  lassign [clear_of_macros {*}[centroid $part]] x y
  set order [expr {$band eq "south" ? "xy" : "yx"}]
  set net [lindex [add_chain clk_host_$band $branch_cell $step 1 $order \
                     $mux_x $mux_y $x $y $host_net $part] 0]
  lappend tree_nets [$net getName]
}
lassign [in_core {*}[iterm_xy $host_tx_pin]] tx_x tx_y
add_chain clk_host_tx $branch_cell $step 1 xy $mux_x $mux_y $tx_x $tx_y \
  $host_net [list $host_tx_pin]

# ============================================================================
# Test clock muxes
# ============================================================================
# In test mode pat_clk reaches the return registers from the trunk's end,
# and the host registers from the east branch.
foreach {mux feed} [list $ret_mux $ret_feed $host_mux [dict get $branch_feed east]] {
  set pin [[$mux getInst] findITerm A1]
  $pin disconnect
  $pin connect $feed
}

# ============================================================================
# Tree builder
# ============================================================================
# The leaf nets go to the tree builder, after any flags from the command
# line. The kit allows a fanout of 8, also on clocks, and buffers 250 um
# apart keep a band's tree to about six levels (100 um gave ten or more).
if {[info exists ::env(CTS_ARGS)] && $::env(CTS_ARGS) ne ""} {
  set flags $::env(CTS_ARGS)
} else {
  set flags [list -sink_clustering_enable -sink_clustering_size 8 \
               -distance_between_buffers 250 -repair_clock_nets -apply_ndr none]
}
set ::env(CTS_ARGS) [concat $flags [list -clk_nets [join $tree_nets " "]]]
global_connect
utl::info FLW 963 "Tree builder nets: [join $tree_nets {, }]"
