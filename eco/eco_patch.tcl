# ============================================================================
# eco_patch.tcl    Release 1.1 functional patch and spare cells
# ============================================================================

# Usage: ECO_START=<routed 1.0 database> ECO_CONES=<cones.py output>
#        ECO_OUTPUT=<database> ECO_WORK=<folder> CHAINS=<1.0 scan listing>
#        openroad -no_init -exit -threads N eco/eco_patch.tcl
# Optional: SPEF (slow-corner extraction of the start, for clock arrivals),
# SPARE_PITCH (um, default 300).

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work [file normalize [setting ECO_WORK build/eco/patch]]
file mkdir $work
set spare_pitch [setting SPARE_PITCH 300]

# ============================================================================
# Start database and timing
# ============================================================================
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_slow_1p08V_125C.lib] {
  read_liberty $memory
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $root/flow/sdc/blida_tpe_func.sdc
if {[setting SPEF ""] ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

source $::env(ECO_CONES)

# The incremental router follows every change from here on.
source $root/flow/fastroute.tcl
global_route -start_incremental

# Names in the database escape the brackets of a Verilog identifier.
proc escaped {name} {
  return [string map {[ \\[ ] \\]} $name]
}

regsub {^[^.]*\.} [lindex [split $patch_module {$}] 1] {} module_path
set prefix "[string map {. /} $module_path]/"

proc start_inst {name} {
  set inst [$::block findInst "$::prefix[escaped $name]"]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "No instance $::prefix$name in the start database"
  }
  return $inst
}

proc start_net {name} {
  return [$::block findNet "$::prefix[escaped $name]"]
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# Fanout limit of the kit's cells
set max_fanout 8

# Every net that carries the signal of the given nets: up through buffers to
# the driving net, then down through every buffer
proc signal_copies {nets} {
  set roots {}
  foreach net $nets {
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [driver_of $net]
      if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
      set input [[$driver findITerm A] getNet]
      if {$input eq "NULL"} break
      set net $input
    }
    lappend roots $net
  }
  set copies {}
  set front [lsort -unique $roots]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend copies $net
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
          set output [[$load findITerm X] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        }
      }
    }
    set front $next
  }
  return [lsort -unique $copies]
}

# Of several nets that carry one signal, the one with room for another load
# whose driver lies nearest the given point
proc nearest_with_room {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net [lsort -unique $nets] {
    if {[load_count $net] >= $::max_fanout} {
      utl::info FLW 922 "[$net getName] has [load_count $net] loads"
      continue
    }
    set driver [driver_of $net]
    set distance 0
    if {$driver ne "NULL"} {
      lassign [center $driver] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    }
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# ============================================================================
# Added cells
# ============================================================================
set added_cells {}
set added_nets  {}
set touched_nets {}

proc add_cell {master name} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 902 "No master $master"
  }
  set inst [odb::dbInst_create $::block $cell $name]
  foreach iterm [$inst getITerms] {
    switch [[$iterm getMTerm] getSigType] {
      POWER  { $iterm connect [$::block findNet VDD] }
      GROUND { $iterm connect [$::block findNet VSS] }
    }
  }
  lappend ::added_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::added_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 903 "No pin $pin on [$inst getName]"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
  lappend ::touched_nets $net
}

source $root/eco/eco_cells.tcl

# ============================================================================
# Signals of the start
# ============================================================================
set port_loads [dict create]
foreach entry $patch_ports {
  dict set port_loads [lindex $entry 0] [lindex $entry 1]
}

# The start nets behind a module input, one for each load pin of the old
# module that still stands
proc port_nets {port} {
  set nets {}
  foreach load [dict get $::port_loads $port] {
    lassign $load cell pin
    set inst [$::block findInst "$::prefix[escaped $cell]"]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  if {![llength $nets]} {
    utl::error FLW 905 "No start net found for module input $port"
  }
  return $nets
}

# ============================================================================
# Clock leaf
# ============================================================================
# The ungated pattern clock tree runs from the pad through buffers alone.
# Its leaves are the nets that reach register clock pins.
set clock_pad ""
foreach iterm [[[$block findBTerm pat_clk] getNet] getITerms] {
  if {[[$iterm getInst] findITerm p2c] ne "NULL"} {
    set clock_pad [[[$iterm getInst] findITerm p2c] getNet]
  }
}
if {$clock_pad eq "" || $clock_pad eq "NULL"} {
  utl::error FLW 921 "No core net behind the pat_clk pad"
}
set leaves [dict create]
set front [list [list $clock_pad {}]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net path
    set path [concat $path [list [$net getName]]]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        set output [[$load findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend next [list $output $path]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [$load findITerm SCD] ne "NULL"} {
        incr sinks
      }
    }
    if {$sinks} {
      dict set leaves [$net getName] $path
    }
  }
  set front $next
}
set halt      [start_inst halt\$_DFF_PN0_]
set halt_leaf [[[$halt findITerm CLK] getNet] getName]
set halt_arrival [get_property [get_pins [$halt getName]/CLK] arrival_max_rise]
lassign [center $halt] halt_x halt_y

# Leaves with room for the two new registers that lie within 150 um of the
# halt register, closest in arrival
set best_leaf ""
set best_gap 1e9
dict for {name path} $leaves {
  set net [$block findNet $name]
  if {[load_count $net] > 6} continue
  set driver [driver_of $net]
  lassign [center $driver] x y
  if {abs($x - $halt_x) + abs($y - $halt_y) > 150 * $dbu} continue
  set arrivals {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    }
  }
  set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set gap [expr {abs($arrival - $halt_arrival)}]
  if {$gap < $best_gap} {
    set best_leaf $name
    set best_gap $gap
    set leaf_arrival $arrival
  }
}
if {$best_leaf eq ""} {
  utl::error FLW 906 "No ungated pat_clk leaf with at most six sinks near the halt register"
}
set leaf_net [$block findNet $best_leaf]
utl::info FLW 907 [format "Clock leaf %s: %d sinks, arrival %.3f ns against %.3f ns at the halt register (slow corner)" \
                     $best_leaf [load_count $leaf_net] $leaf_arrival $halt_arrival]
lassign [center [driver_of $leaf_net]] leaf_x leaf_y

# ============================================================================
# Functional patch
# ============================================================================
# The scan version of each new register, as the flow's scan replacement
# gives it
proc scan_master {master} {
  return [string map {sg13g2_df sg13g2_sdf} $master]
}

set new_nets [dict create]
set gates    [dict create]
set tap_index 0

# Database net for a signal of the cone file, near the point given
proc signal_net {signal x y} {
  lassign $signal kind value pin
  switch $kind {
    new {
      return [dict get $::new_nets $value]
    }
    reg {
      if {[dict exists $::registers $value]} {
        return [dict get $::registers $value]
      }
      set net [[[start_inst $value] findITerm $pin] getNet]
      return $net
    }
    net {
      set nets {}
      foreach name $value {
        set net [start_net $name]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
      set net [nearest_with_room [signal_copies $nets] $x $y]
      if {$net eq ""} {
        utl::error FLW 908 "No start net with room among $value"
      }
      return $net
    }
    port {
      set net [nearest_with_room [signal_copies [port_nets $value]] $x $y]
      if {$net eq ""} {
        utl::error FLW 909 "No start net with room for module input $value"
      }
      return $net
    }
    inverted {
      # A tap of an existing comparison, through an inverter of its own
      set source [signal_net [list net $value] $x $y]
      incr ::tap_index
      set inverter [add_cell sg13g2_inv_1 "${::prefix}patch_tap_$::tap_index"]
      lassign [center [driver_of $source]] tx ty
      place_near $inverter $tx $ty
      connect $inverter A $source
      set net [add_net "${::prefix}patch_tapped_$::tap_index"]
      connect $inverter Y $net
      return $net
    }
  }
  utl::error FLW 910 "Signal $signal has no kind this script knows"
}

# --------------------------------------------------------------------------
# New registers
# --------------------------------------------------------------------------
set registers [dict create]
set new_registers {}
foreach register $patch_registers {
  lassign $register name master kind pins
  if {$kind ne "added"} continue
  set inst [add_cell [scan_master $master] "$prefix[escaped $name]"]
  place_near $inst $leaf_x $leaf_y
  set net [add_net "$prefix[escaped [string map {$_DFF_PN0_ {}} $name]]"]
  connect $inst Q $net
  dict set registers $name $net
  lappend new_registers $inst
}

# --------------------------------------------------------------------------
# Copied gates
# --------------------------------------------------------------------------
foreach cell $patch_cells {
  lassign $cell index name master pin inputs
  dict set new_nets $index [add_net "${prefix}patch_net_$index"]
}
foreach cell $patch_cells {
  lassign $cell index name master pin inputs
  set inst [add_cell $master "${prefix}patch_$index"]
  dict set gates $index $inst
  connect $inst $pin [dict get $new_nets $index]
}

# Each copied gate goes beside the register that it feeds, the rest beside
# their loads
set anchor [dict create]
foreach register $patch_registers {
  lassign $register name master kind pins
  foreach entry $pins {
    lassign $entry pin signal
    if {[lindex $signal 0] eq "new"} {
      if {$kind eq "added"} {
        dict set anchor [lindex $signal 1] [list $leaf_x $leaf_y]
      } else {
        dict set anchor [lindex $signal 1] [center [start_inst $name]]
      }
    }
  }
}
foreach cell [lreverse $patch_cells] {
  lassign $cell index name master pin inputs
  if {![dict exists $anchor $index]} {
    dict set anchor $index [list $halt_x $halt_y]
  }
  lassign [dict get $anchor $index] x y
  place_near [dict get $gates $index] $x $y
  foreach entry $inputs {
    lassign $entry input signal
    if {[lindex $signal 0] eq "new" && ![dict exists $anchor [lindex $signal 1]]} {
      dict set anchor [lindex $signal 1] [center [dict get $gates $index]]
    }
  }
}
foreach cell $patch_cells {
  lassign $cell index name master pin inputs
  set inst [dict get $gates $index]
  lassign [center $inst] x y
  foreach entry $inputs {
    lassign $entry input signal
    connect $inst $input [signal_net $signal $x $y]
  }
}

# --------------------------------------------------------------------------
# Register inputs
# --------------------------------------------------------------------------
# A changed register keeps its clock and reset and takes its new data. A new
# register takes the chosen leaf, and its reset from the nearest reset net
# with room.
set swept_roots {}
foreach register $patch_registers {
  lassign $register name master kind pins
  if {$kind eq "added"} {
    set inst [$block findInst "$prefix[escaped $name]"]
  } else {
    set inst [start_inst $name]
  }
  lassign [center $inst] x y
  foreach entry $pins {
    lassign $entry pin signal
    if {$kind eq "changed" && $pin ne "D"} continue
    if {$pin eq "CLK"} {
      connect $inst CLK $leaf_net
      continue
    }
    set old_net [[$inst findITerm $pin] getNet]
    if {$kind eq "changed" && $old_net ne "NULL"} {
      lappend swept_roots $old_net
    }
    connect $inst $pin [signal_net $signal $x $y]
  }
}

# ============================================================================
# Sweep
# ============================================================================
# Gates of the old cones that now drive nothing go, back to the registers.
set swept {}
set front $swept_roots
while {[llength $front]} {
  set next {}
  foreach net $front {
    if {[load_count $net] > 0} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [$driver findITerm SCD] ne "NULL"} continue
    if {[[$driver getMaster] isBlock] || [[$driver getMaster] getType] ne "CORE"} continue
    set outputs_dead 1
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]] > 0} {
        set outputs_dead 0
      }
    }
    if {!$outputs_dead} continue
    foreach iterm [$driver getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL"} {
        lappend next $input
        lappend touched_nets $input
      }
    }
    lappend swept [$driver getName]
    odb::dbInst_destroy $driver
  }
  set front [lsort -unique $next]
}
utl::info FLW 911 "Swept [llength $swept] gates of the old cones"

# ============================================================================
# Scan stitching
# ============================================================================
# The new registers go into a chain between two flip-flops that share the
# halt register's branch in the stitch listing, next to the chosen leaf,
# never after a synchronizer's first stage.
set chain_file [open $::env(CHAINS) r]
set listing {}
foreach line [split [read $chain_file] \n] {
  if {$line ne ""} {
    lappend listing [split $line \t]
  }
}
close $chain_file
set halt_branch ""
foreach row $listing {
  if {[lindex $row 2] eq [$halt getName]} {
    set halt_branch [lindex $row 3]
  }
}
set best_row ""
set best_distance 1e18
for {set index 2} {$index < [llength $listing]} {incr index} {
  lassign [lindex $listing [expr {$index - 1}]] chain_before position_before previous branch_before
  lassign [lindex $listing $index] chain position name branch
  if {$chain ne $chain_before || $position eq "-" || $position_before eq "-"} continue
  if {$branch ne $halt_branch || $branch_before ne $halt_branch} continue
  if {[string match *stage1_q* $previous]} continue
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  lassign [center $inst] x y
  set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
  if {$distance < $best_distance} {
    set best_row $index
    set best_distance $distance
  }
}
if {$best_row eq ""} {
  utl::error FLW 912 "No place in a chain on the halt register's branch"
}
lassign [lindex $listing $best_row] chain position follower
set follower [$block findInst $follower]
set scan_in  [[$follower findITerm SCD] getNet]
set scan_en  [[$follower findITerm SCE] getNet]
foreach inst $new_registers {
  connect $inst SCD $scan_in
  set enable [nearest_with_room [list $scan_en [[$halt findITerm SCE] getNet]] {*}[center $inst]]
  if {$enable eq ""} {
    utl::error FLW 913 "No scan enable net with room"
  }
  connect $inst SCE $enable
  set scan_in [[$inst findITerm Q] getNet]
}
connect $follower SCD $scan_in
utl::info FLW 914 "Stitched [llength $new_registers] registers into chain $chain ahead of [$follower getName] (position $position)"

# New listing: the new registers take the follower's positions
set rows {}
set shift 0
foreach row $listing {
  lassign $row row_chain row_position name branch
  if {$row_chain eq $chain && $name eq [$follower getName]} {
    foreach inst $new_registers {
      lappend rows [list $chain [expr {$row_position + $shift}] [$inst getName] $halt_branch]
      incr shift
    }
  }
  if {$row_chain eq $chain && $row_position ne "-" && $row_position ne "position"} {
    set row_position [expr {$row_position + $shift}]
  }
  lappend rows [list $row_chain $row_position $name $branch]
}
set file [open [file join $work scan_chains.txt] w]
foreach row $rows {
  puts $file [join $row \t]
}
close $file

# ============================================================================
# Spare cells
# ============================================================================
# Each group makes the common metal-only fixes. Its inputs are tied low at
# tie cells of its own, at most eight inputs to a tie cell.
set spare_kinds {
  inverter  sg13g2_inv_2     {A}
  inverter  sg13g2_inv_2     {A}
  nand      sg13g2_nand2_1   {A B}
  nor       sg13g2_nor2_1    {A B}
  mux       sg13g2_mux2_1    {A0 A1 S}
  and_or    sg13g2_a21o_1    {A1 A2 B1}
  buffer    sg13g2_buf_8     {A}
  flip_flop sg13g2_sdfrbpq_1 {D SCD SCE CLK RESET_B}
}
set spare_groups {}
set spare_cells  {}

proc spare_group {name x y} {
  set inputs {}
  set members {}
  set index 0
  foreach {kind master pins} $::spare_kinds {
    set inst [add_cell $master "spare_${name}_${kind}_$index"]
    place_near $inst $x $y
    lappend members $inst
    foreach pin $pins {
      lappend inputs [list $inst $pin]
    }
    incr index
  }
  set tie_index 0
  for {set first 0} {$first < [llength $inputs]} {incr first 8} {
    set tie [add_cell sg13g2_tielo "spare_${name}_tie_$tie_index"]
    place_near $tie $x $y
    lappend members $tie
    set net [add_net "spare_${name}_tied_$tie_index"]
    connect $tie L_LO $net
    foreach input [lrange $inputs $first [expr {$first + 7}]] {
      connect {*}$input $net
    }
    incr tie_index
  }
  foreach inst $members {
    $inst setDoNotTouch 1
  }
  lappend ::spare_groups [list $name $x $y]
  lappend ::spare_cells {*}$members
}

# --------------------------------------------------------------------------
# Groups beside the units that a later fix would most likely touch
# --------------------------------------------------------------------------
set units {}
foreach site {0 1 2 3} {
  lappend units site${site}_engine  "u_core/g_site\\\[$site\\\].u_site.u_engine/"
  lappend units site${site}_compare "u_core/g_site\\\[$site\\\].u_site.u_compare."
  lappend units site${site}_queue   "u_core/g_site\\\[$site\\\].u_merge_queue/"
}
foreach drain {0 1} {
  lappend units drain${drain}_write "u_core/g_drain\\\[$drain\\\].u_drain_fifo/"
}
lappend units allocator   "u_core/u_crossbar/"
lappend units capacity    "u_core/u_capacity/"
lappend units bridge      "u_core/u_config_bridge.u_request_fifo/"
lappend units receiver    "u_core/u_host_link.u_receiver/"
lappend units transmitter "u_core/u_host_link.u_transmitter/"

# A drain FIFO's write side is its registers on the pattern clock, so its
# group stands at their centre. Every other group stands at the centre of
# its unit's cells.
proc write_side {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return 0
  }
  set clocks [get_property [get_pins "[$inst getName]/CLK"] clocks]
  return [expr {[lsearch -exact [get_name $clocks] pat_clk] >= 0}]
}

set unit_sum [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  foreach {unit unit_prefix} $units {
    if {[string first $unit_prefix $name] == 0} {
      if {[string match drain* $unit] && ![write_side $inst]} continue
      lassign [center $inst] x y
      if {[dict exists $unit_sum $unit]} {
        lassign [dict get $unit_sum $unit] sx sy count
      } else {
        lassign {0 0 0} sx sy count
      }
      dict set unit_sum $unit [list [expr {$sx + $x}] [expr {$sy + $y}] [expr {$count + 1}]]
    }
  }
}
foreach {unit unit_prefix} $units {
  if {![dict exists $unit_sum $unit]} {
    utl::error FLW 915 "No cell of unit $unit ($unit_prefix)"
  }
  lassign [dict get $unit_sum $unit] sx sy count
  spare_group $unit [expr {$sx / $count}] [expr {$sy / $count}]
}

# --------------------------------------------------------------------------
# Regular grid over the rest of the standard-cell field
# --------------------------------------------------------------------------
# A group stands at each grid point with free rows within a quarter pitch,
# unless a unit group is already within half a pitch.
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set grid_count 0
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    set near 0
    foreach group $spare_groups {
      lassign $group name gx gy
      if {abs($gx - $x) < $pitch / 2 && abs($gy - $y) < $pitch / 2} {
        set near 1
      }
    }
    if {$near} continue
    set free 0
    dict for {row pieces} $segments {
      if {abs($row - $y) > $pitch / 4} continue
      foreach piece $pieces {
        lassign $piece x0 x1
        if {$x1 > $x - $pitch / 4 && $x0 < $x + $pitch / 4 && $x1 - $x0 >= 20 * $dbu} {
          set free 1
        }
      }
    }
    if {!$free} continue
    incr grid_count
    spare_group grid_$grid_count $x $y
  }
}
utl::info FLW 916 "Spare groups: [expr {[llength $spare_groups] - $grid_count}] beside units, $grid_count on the ${spare_pitch} um grid, [llength $spare_cells] cells"

# ============================================================================
# Supplies and checks
# ============================================================================
global_connect
foreach inst $added_cells {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 917 "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply"
    }
  }
}
foreach net [lsort -unique $touched_nets] {
  if {[load_count $net] > $max_fanout} {
    utl::error FLW 918 "[$net getName] drives [load_count $net] loads"
  }
}

# ============================================================================
# Lists for the sign-off configuration and the run record
# ============================================================================
set file [open [file join $work patch.txt] w]
puts $file "leaf\t$best_leaf\t[format %.3f $leaf_arrival]\t[format %.3f $halt_arrival]"
foreach name $swept {
  puts $file "swept\t$name"
}
foreach name [lsort -unique $removed_fill] {
  puts $file "fill\t$name"
}
foreach inst $added_cells {
  set kind [expr {[lsearch -exact $spare_cells $inst] >= 0 ? "spare" : "patch"}]
  puts $file "$kind\t[$inst getName]\t[[$inst getMaster] getName]"
}
foreach group $spare_groups {
  lassign $group name x y
  puts $file "group\t$name\t[expr {$x / $dbu}]\t[expr {$y / $dbu}]"
}
close $file

set patch_count [expr {[llength $added_cells] - [llength $spare_cells]}]
utl::info FLW 919 "Patch: $patch_count cells added, [llength $swept] swept, [llength [lsort -unique $removed_fill]] fill cells removed; [llength $spare_cells] spare cells"

# ============================================================================
# Routing
# ============================================================================
route_changed [concat $touched_nets $added_nets] $work

write_db $::env(ECO_OUTPUT)
