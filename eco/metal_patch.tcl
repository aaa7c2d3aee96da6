# ============================================================================
# metal_patch.tcl    Release 1.2 patch on the spare cells, metal only
# ============================================================================
# Usage: ECO_START=<released 1.1 database> SPEF=<its slow sign-off extraction>
#        CHAINS=<1.1 scan listing> ECO_OUTPUT=<database> ECO_WORK=<folder>
#        ECO_LEFS=<LEF files> [THREADS=4]
#        openroad -no_init -no_splash -exit eco/metal_patch.tcl
#
# No cell is added, removed, moved or resized. The two halt history
# registers and their gates are spare cells of release 1.1, chosen by query
# among those whose pins a Via1 can still reach, and every net that the
# patch does not touch keeps its wire.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set work [file normalize [setting ECO_WORK build/eco12/patch]]
file mkdir $work
set threads [setting THREADS 4]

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
set dbu   [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $root/flow/sdc/blida_tpe_func.sdc
read_spef $::env(SPEF)

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 950 "No net $name in the start database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 951 "No instance $name in the start database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {hypot($ax - $bx, $ay - $by) / $::dbu}]
}

# ============================================================================
# Signals of the change
# ============================================================================
# Names of the released 1.1 netlist. write_clear is the CMD_CLEAR decode,
# the NOR4 output that feeds both the log clear gate and the inverter of
# the four flags-clear gates.
set capacity     u_core/u_capacity
set write_clear  [find_net $capacity/_143_]
set cause_log    [find_net $capacity/halt_log_q]
set cause_drain  [find_net $capacity/halt_drain_q]
set select       [find_net "$capacity/read_select_q\\\[1\\\]"]
set cause_log_register [find_inst "$capacity/halt_log_q\$_DFF_PN0_"]
set read_registers {}
foreach bit {16 17 21} {
  dict set read_registers $bit [find_inst "$capacity/rdata_q\\\[$bit\\\]\$_DFF_PN0_"]
}

set cause_center [center $cause_log_register]
set read_center  [center [dict get $read_registers 17]]

# ============================================================================
# Candidates for the taps
# ============================================================================
# Every tapped net keeps its wire and gets a branch from its driver pin, so
# a tapped driver needs a free via site of its own. The pin listing below
# is asked for every candidate driver.
set max_fanout 8

# Scan chain neighbours and clock branches of the 1.1 listing
set chain_of  [dict create]
set branch_of [dict create]
set chain_rows {}
set stream [open $::env(CHAINS) r]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line \t] chain position instance branch
  dict set branch_of $instance $branch
  lappend chain_rows [list $chain $position $instance $branch]
}
close $stream

# Clock leaves: every load is a register clock pin of the ungated pattern
# clock branch
set core_branch [dict get $branch_of [$cause_log_register getName]]
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} continue
  set loads [loads_of $net]
  if {[llength $loads] == 0 || [llength $loads] >= $max_fanout} continue
  set ok 1
  foreach iterm $loads {
    set name [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] ne "CLK" || ![dict exists $branch_of $name] ||
        [dict get $branch_of $name] ne $core_branch} {
      set ok 0
      break
    }
  }
  if {$ok && [driver_of $net] ne ""} {
    lappend leaves $net
  }
}

# Reset and scan enable nets: every load is a RESET_B or SCE pin. The reset
# comes from the tree of the cause registers' own reset.
proc root_of {net} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
  return $net
}

proc nets_on {pin_name} {
  set nets {}
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    set loads [loads_of $net]
    if {[llength $loads] == 0 || [llength $loads] >= $::max_fanout - 1} continue
    set ok 1
    foreach iterm $loads {
      if {[[$iterm getMTerm] getName] ne $pin_name} {
        set ok 0
        break
      }
    }
    if {$ok && [driver_of $net] ne ""} {
      lappend nets $net
    }
  }
  return $nets
}

set reset_root [root_of [[$cause_log_register findITerm RESET_B] getNet]]
set resets {}
foreach net [nets_on RESET_B] {
  if {[root_of $net] eq $reset_root} {
    lappend resets $net
  }
}
set enables [nets_on SCE]

# Copies of bus_wdata[5] along its buffer tree that feed no SRAM pin
set copies {}
set queue [list [find_net "u_core/bus_wdata\\\[5\\\]"]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set macro 0
  foreach iterm [loads_of $net] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      set macro 1
    } elseif {[string match "sg13g2_buf_*" [[$inst getMaster] getName]]} {
      lappend queue [[$inst findITerm X] getNet]
    }
  }
  if {!$macro && [llength [loads_of $net]] < $max_fanout} {
    lappend copies $net
  }
}
utl::info FLW 952 "Candidates: [llength $leaves] clock leaves, [llength $resets] reset nets, [llength $enables] scan enable nets, [llength $copies] copies of bus_wdata\[5\]"

# ============================================================================
# Free via sites
# ============================================================================
set listing [file join $work access.txt]
set pins [open [file join $work access_pins.txt] w]
foreach net [concat $leaves $resets $enables $copies [list $write_clear $select $cause_drain]] {
  puts $pins [pin_name [driver_of $net]]
}
close $pins
if {[catch {exec env ACCESS_ODB=$::env(ECO_START) ACCESS_OUT=$listing \
              ACCESS_PINS=[file join $work access_pins.txt] \
              openroad -python -no_splash -exit $root/eco/pin_access.py >& [file join $work access.log]} message]} {
  utl::error FLW 953 "Pin listing failed ($message)"
}
set free [dict create]
set stream [open $listing r]
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line]} continue
  lassign [split $line \t] group pin net sites count covering
  dict set free $pin $count
}
close $stream

proc free_pin {pin} {
  return [expr {[dict exists $::free $pin] && [dict get $::free $pin] > 0}]
}

proc usable_driver {net} {
  return [free_pin [pin_name [driver_of $net]]]
}

# ============================================================================
# Spare cells
# ============================================================================
# A spare is usable when every signal pin has a free site. The allocator's
# and the merge queues' groups stay out: their units carry the grant path.
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^spare_(.+)_(inverter|nand|nor|mux|and_or|flip_flop)_\d+$} [$inst getName] -> group kind]} continue
  if {[regexp {^(allocator|site\d_queue)$} $group]} continue
  set ok 1
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {![free_pin [pin_name $iterm]]} {
      set ok 0
    }
  }
  if {$ok} {
    dict lappend spares $group [list $kind $inst]
  }
}

# The group nearest a point that holds every kind listed
proc group_for {kinds point taken} {
  set best ""
  set best_distance 1e18
  dict for {group cells} $::spares {
    if {$group in $taken} continue
    set pool $cells
    set chosen {}
    set ok 1
    foreach kind $kinds {
      set index [lsearch -index 0 $pool $kind]
      if {$index < 0} {
        set ok 0
        break
      }
      lappend chosen [lindex $pool $index 1]
      set pool [lreplace $pool $index $index]
    }
    if {!$ok} continue
    set here [distance [center [lindex $chosen 0]] $point]
    if {$here < $best_distance} {
      set best_distance $here
      set best [list $group $chosen]
    }
  }
  if {$best eq ""} {
    utl::error FLW 954 "No spare group holds $kinds with free pins"
  }
  return $best
}

# Each history register shares a group with its next-state gate. Group A
# also takes the inverted STATUS select, group B the clear gate, and the
# read-data gates go together into the group nearest those registers.
lassign [group_for {flip_flop and_or inverter} $cause_center {}] group_a cells_a
lassign [group_for {flip_flop and_or nand} $cause_center [list $group_a]] group_b cells_b
lassign [group_for {and_or inverter inverter nor mux nand} $read_center [list $group_a $group_b]] group_r cells_r
lassign $cells_a history_log_cell log_next_cell select_n_cell
lassign $cells_b history_drain_cell drain_next_cell clear_n_cell
lassign $cells_r read16_cell drain_n_cell present21_n_cell read17_history_cell read17_cell read21_cell
utl::info FLW 955 "Spare groups: $group_a and $group_b for the history registers, $group_r for the read data"

# ============================================================================
# Taps of the flip-flops and the write data
# ============================================================================
proc nearest_usable {nets point {room 1}} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    if {[llength [loads_of $net]] + $room > $::max_fanout || ![usable_driver $net]} continue
    set here [distance [center [[driver_of $net] getInst]] $point]
    if {$here < $best_distance} {
      set best_distance $here
      set best $net
    }
  }
  if {$best eq ""} {
    utl::error FLW 956 "No usable net near [expr {[lindex $point 0] / $::dbu}] [expr {[lindex $point 1] / $::dbu}]"
  }
  return $best
}

# A leaf whose sinks' arrival lies inside the pattern clock's spread adds
# a sink that neither sets nor widens the skew.
set_timing_derate -early 1.0
set_timing_derate -late  1.0
set earliest 1e9
set latest  -1e9
foreach pin [all_registers -clock pat_clk -clock_pins] {
  if {![get_property $pin is_register_clock]} continue
  set earliest [expr {min($earliest, [get_property $pin arrival_min_rise])}]
  set latest   [expr {max($latest, [get_property $pin arrival_max_rise])}]
}
set inside {}
foreach net $leaves {
  set low 1e9
  set high -1e9
  foreach iterm [loads_of $net] {
    set pin [get_pins [pin_name $iterm]]
    set low  [expr {min($low, [get_property $pin arrival_min_rise])}]
    set high [expr {max($high, [get_property $pin arrival_max_rise])}]
  }
  if {$low > $earliest + 0.05 && $high < $latest - 0.05} {
    lappend inside $net
  }
}
set leaf_log   [nearest_usable $inside [center $history_log_cell]]
set leaf_drain [nearest_usable $inside [center $history_drain_cell]]
set flops_center [list [expr {([lindex [center $history_log_cell] 0] + [lindex [center $history_drain_cell] 0]) / 2}] \
                       [expr {([lindex [center $history_log_cell] 1] + [lindex [center $history_drain_cell] 1]) / 2}]]
set reset  [nearest_usable $resets $flops_center 2]
set enable [nearest_usable $enables $flops_center 2]
set wdata5 [nearest_usable $copies [center $clear_n_cell]]
utl::info FLW 957 "Clock leaves [$leaf_log getName] and [$leaf_drain getName] (pattern clock sinks from [format %.3f $earliest] to [format %.3f $latest] ns), reset [$reset getName], scan enable [$enable getName], write data [$wdata5 getName]"

# The history registers go into the chain right after the log cause
# register, which shares their branch.
set chain_next ""
foreach row $chain_rows {
  lassign $row chain position instance branch
  if {$instance eq [$cause_log_register getName]} {
    set cause_row $row
  }
}
lassign $cause_row cause_chain cause_position
foreach row $chain_rows {
  lassign $row chain position instance branch
  if {$chain eq $cause_chain && $position eq $cause_position + 1} {
    set chain_next [find_inst $instance]
    if {$branch ne $core_branch} {
      utl::error FLW 958 "Chain neighbour $instance is on branch $branch"
    }
  }
}
if {$chain_next eq ""} {
  utl::error FLW 959 "No chain neighbour after [$cause_log_register getName]"
}

# ============================================================================
# Guarded nets
# ============================================================================
# Clock nets and the nets of paths within 2 ns of their setup limit, before
# derating, get blockages beside their wires in the routing session. With
# 1.2 ns, a new wire beside a net of a 1.04 ns path added 9.7 fF to it and
# took 116 ps (run eco12_1).
set guarded [open [file join $work guarded.txt] w]
set guarded_count 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set keep [expr {[$net getSigType] eq "CLOCK"}]
  set driver [driver_of $net]
  if {!$keep && $driver ne ""} {
    set pin [get_pins -quiet [pin_name $driver]]
    if {$pin ne ""} {
      set slack [get_property $pin slack_max]
      set keep [expr {$slack ne "INF" && $slack < 2.0}]
    }
  }
  if {$keep} {
    puts $guarded [$net getName]
    incr guarded_count
  }
}
close $guarded
utl::info FLW 964 "Guarded nets: $guarded_count"

# ============================================================================
# Connections
# ============================================================================
# Nets routed as a whole lose a pin or are new; tapped nets keep their wire
# and get a branch from the driver.
set whole    {}
set branches [dict create]

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  if {$net eq "NULL"} {
    utl::error FLW 960 "Net $name exists"
  }
  lappend ::whole $net
  return $net
}

proc take {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {$old ni $::whole} {
      lappend ::whole $old
    }
    $iterm disconnect
  }
  $iterm connect $net
}

proc tap {iterm net} {
  set old [$iterm getNet]
  if {$old ne "NULL" && $old ni $::whole} {
    lappend ::whole $old
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  if {$net ni $::whole} {
    dict lappend ::branches $net $iterm
  }
}

set used [concat $cells_a $cells_b $cells_r]
foreach inst $used {
  $inst setDoNotTouch 0
}

set history_log   [new_net $capacity/halted_log_q]
set history_drain [new_net $capacity/halted_drain_q]
set log_next      [new_net $capacity/halted_log_next]
set drain_next    [new_net $capacity/halted_drain_next]
set clear_n       [new_net $capacity/history_clear_n]
set select_n      [new_net $capacity/status_select_n]
set drain_n       [new_net $capacity/halted_drain_n]
set present21_n   [new_net $capacity/read_value_21_n]
set read17_history [new_net $capacity/read_history_17]
set read16        [new_net $capacity/read_data_16]
set read17        [new_net $capacity/read_data_17]
set read21        [new_net $capacity/read_data_21]

# Read-data register inputs, cut from the old read values
set present [dict create]
foreach bit {16 17 21} {
  set d [[dict get $read_registers $bit] findITerm D]
  dict set present $bit [$d getNet]
  take $d [set read$bit]
}

# The cause register's Q loses its chain neighbour, so it is routed anew
take [$chain_next findITerm SCD] $history_drain

proc pins {inst connections} {
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {[$iterm isOutputSignal]} {
      take $iterm $net
    } else {
      tap $iterm $net
    }
  }
}

pins $history_log_cell   [list D $log_next Q $history_log SCD $cause_log SCE $enable CLK $leaf_log RESET_B $reset]
pins $history_drain_cell [list D $drain_next Q $history_drain SCD $history_log SCE $enable CLK $leaf_drain RESET_B $reset]
pins $log_next_cell      [list A1 $history_log A2 $clear_n B1 $cause_log X $log_next]
pins $drain_next_cell    [list A1 $history_drain A2 $clear_n B1 $cause_drain X $drain_next]
pins $clear_n_cell       [list A $write_clear B $wdata5 Y $clear_n]
pins $select_n_cell      [list A $select Y $select_n]
pins $read16_cell        [list A1 $select A2 $history_log B1 [dict get $present 16] X $read16]
pins $drain_n_cell       [list A $history_drain Y $drain_n]
pins $read17_history_cell [list A $select_n B $drain_n Y $read17_history]
pins $read17_cell        [list A0 $read17_history A1 [dict get $present 17] S [dict get $present 17] X $read17]
pins $present21_n_cell   [list A [dict get $present 21] Y $present21_n]
pins $read21_cell        [list A $present21_n B $select_n Y $read21]

foreach inst $used {
  $inst setDoNotTouch 1
}

# Only clock leaves keep their wire and get a branch, so that their other
# sinks' arrival moves by the added load alone. Every other tapped net is
# routed again as a whole on the patch's layers, which needs slack of at
# least 2 ns on its paths and no wire on Metal5 or above.
foreach net [dict keys $branches] {
  if {$net in $whole} {
    dict unset branches $net
  } elseif {[$net getSigType] ne "CLOCK"} {
    dict unset branches $net
    lappend whole $net
  }
}
proc wire_layers {net} {
  set layers {}
  if {[$net getWire] eq "NULL"} {
    return $layers
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      lappend layers [[$decoder getLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend layers [[[$decoder getTechVia] getTopLayer] getName]
    } elseif {$op == $odb::dbWireDecoder_VIA} {
      lappend layers [[[$decoder getVia] getTopLayer] getName]
    }
  }
  return [lsort -unique $layers]
}
set guarded_names [split [string trim [read [set stream [open [file join $work guarded.txt] r]]]] \n]
close $stream
foreach net $whole {
  if {[$net getName] in $guarded_names} {
    utl::error FLW 977 "[$net getName] lies on a path within 2 ns of its setup limit and would be routed again"
  }
  set high [lmap layer [wire_layers $net] {expr {$layer in {Metal5 TopMetal1 TopMetal2} ? $layer : [continue]}}]
  if {[llength $high]} {
    utl::error FLW 978 "[$net getName] has wires on [join $high {, }] and would be routed again"
  }
}
foreach net [concat $whole [dict keys $branches]] {
  if {[llength [loads_of $net]] > $max_fanout} {
    utl::error FLW 961 "[$net getName] drives [llength [loads_of $net]] loads"
  }
  if {[dict exists $branches $net] && ![usable_driver $net]} {
    utl::error FLW 962 "Tapped net [$net getName] has no free site on its driver"
  }
}
utl::info FLW 963 "Patch: [llength $used] spare cells used, [llength $whole] nets routed as a whole, [dict size $branches] tapped"

# ============================================================================
# Routing with every other net held
# ============================================================================

# A held wire that the router cannot clear, beside a pin of the patch,
# moves too: its net is routed again as a whole in the next round, under
# the same conditions as a tapped net, and is listed.
set moved {}
set env(HELD_GUARDED)  [file join $work guarded.txt]
set env(HELD_OUTPUT)   [file join $work routed.odb]
set env(HELD_WORK)     $work
set env(HELD_FLOW)     [file join $root flow]
set env(HELD_THREADS)  $threads
set env(HELD_TOP)      Metal3
set env(HELD_CLEARANCE) [setting GUARD_CLEARANCE 1.5]
for {set round 1} {1} {incr round} {
  foreach net $whole {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set list [open [file join $work route_nets.txt] w]
  foreach net $whole {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      puts $list [$net getName]
    }
  }
  close $list
  set list [open [file join $work route_branches.txt] w]
  dict for {net iterms} $branches {
    puts $list "[$net getName] [pin_name [driver_of $net]] [join [lmap iterm $iterms {pin_name $iterm}]]"
  }
  close $list

  set def [file join $work patched.def]
  write_def $def
  set env(HELD_DEF)      $def
  set env(HELD_NETS)     [file join $work route_nets.txt]
  set env(HELD_BRANCHES) [file join $work route_branches.txt]
  if {[catch {exec openroad -python -no_splash -exit [file join $root eco metal_route.py] \
                > [file join $work route_$round.log] 2>@1} message]} {
    utl::error FLW 965 "Routing failed ($message), see [file join $work route_$round.log]"
  }
  set stream [open [file join $work route_violations.txt] r]
  set violations [string trim [read $stream]]
  close $stream
  utl::info FLW 979 "Routing round $round: [llength $whole] nets as a whole, [dict size $branches] branches, $violations violations"
  if {$violations == 0} break
  if {$round == 3} {
    utl::error FLW 966 "The routing left $violations violations, see [file join $work route_drc.rpt]"
  }

  set released {}
  set stream [open [file join $work route_drc.rpt] r]
  while {[gets $stream line] >= 0} {
    if {![string match "*srcs:*" $line]} continue
    foreach source [lrange [split [string trim $line] " "] 1 end] {
      if {![string match "net:*" $source]} continue
      set name [string range $source 4 end]
      if {[string match "*__branch" $name]} continue
      set net [find_net $name]
      if {$net in $whole || $net in $released || [$net getSigType] in {POWER GROUND}} continue
      lappend released $net
    }
  }
  close $stream
  if {[llength $released] == 0} {
    utl::error FLW 980 "The routing left $violations violations among the patch's own nets"
  }
  foreach net $released {
    if {[$net getName] in $guarded_names || [$net getSigType] eq "CLOCK"} {
      utl::error FLW 981 "Held net [$net getName] would move, but lies on a clock or a path within 2 ns of its setup limit"
    }
    set high [lmap layer [wire_layers $net] {expr {$layer in {Metal4 Metal5 TopMetal1 TopMetal2} ? $layer : [continue]}}]
    if {[llength $high]} {
      utl::error FLW 982 "Held net [$net getName] would move, but has wires on [join $high {, }]"
    }
    utl::info FLW 983 "Held net [$net getName] moves for the patch's pins"
    lappend whole $net
    lappend moved $net
  }
}

# ============================================================================
# Wires back into the patched database
# ============================================================================
# The decoder's rectangle reads into reference arguments, which the Tcl
# interface cannot pass, so rectangles are read from the wire's own items:
# opcode 14 with its four offsets, in wire order.
proc copy_wire {source owner target} {
  set tech [ord::get_db_tech]
  set source_wire [$source getWire]
  set rects {}
  for {set index 0} {$index < [$source_wire length]} {incr index} {
    if {([$source_wire getOpcode $index] & 31) == 14} {
      lappend rects [list [$source_wire getData $index] [$source_wire getData [expr {$index + 1}]] \
                       [$source_wire getData [expr {$index + 2}]] [$source_wire getData [expr {$index + 3}]]]
    }
  }
  set rect_index 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $source_wire
  set wire [odb::dbWire_create $target]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  array set junction {}
  while 1 {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                  $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      set type [$decoder getWireType]
      # The routing session's spacing rule changes no width, so the wire is
      # copied without it.
      if {[$decoder peek] == $odb::dbWireDecoder_RULE} {
        $decoder next
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        $encoder newPath $layer $type
      } else {
        set from [$decoder getJunctionValue]
        if {![info exists junction($from)]} {
          utl::error FLW 968 "Wire of [$target getName]: junction $from before its point"
        }
        if {$op == $odb::dbWireDecoder_JUNCTION} {
          $encoder newPath $junction($from) $type
        } elseif {$op == $odb::dbWireDecoder_SHORT} {
          $encoder newPathShort $junction($from) $layer $type
        } else {
          $encoder newPathVirtualWire $junction($from) $layer $type
        }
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
        utl::error FLW 969 "Wire of [$target getName]: no via [[$decoder getTechVia] getName]"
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
      lassign [lindex $rects $rect_index] x1 y1 x2 y2
      incr rect_index
      $encoder addRect $x1 $y1 $x2 $y2
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set source_iterm [$decoder getITerm]
      set inst [$::block findInst [[$source_iterm getInst] getName]]
      set iterm [$inst findITerm [[$source_iterm getMTerm] getName]]
      if {[$iterm getNet] ne $owner} {
        utl::error FLW 970 "Wire of [$owner getName] reaches [pin_name $iterm], not on it"
      }
      $encoder addITerm $iterm
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
    } else {
      utl::error FLW 971 "Wire of [$target getName]: item $op not copied"
    }
  }
  $encoder end
  if {$rect_index != [llength $rects]} {
    utl::error FLW 972 "Wire of [$target getName]: [llength $rects] rectangles, $rect_index decoded"
  }
}

set scratch [odb::dbDatabase_create]
odb::read_db $scratch [file join $work routed.odb]
set routed_block [[$scratch getChip] getBlock]
foreach source_inst [$routed_block getInsts] {
  set inst [$block findInst [$source_inst getName]]
  if {$inst eq "NULL" || [$inst getLocation] ne [$source_inst getLocation]} {
    utl::error FLW 973 "The routing session added or moved [$source_inst getName]"
  }
}
set copied 0
foreach net $whole {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  set source [$routed_block findNet [$net getName]]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    utl::error FLW 974 "No routed wire for [$net getName]"
  }
  copy_wire $source $net $net
  incr copied
}
set temporary [odb::dbNet_create $block eco_branch_wire]
dict for {net iterms} $branches {
  set source [$routed_block findNet "[$net getName]__branch"]
  if {$source eq "NULL" || [$source getWire] eq "NULL"} {
    utl::error FLW 975 "No routed branch for [$net getName]"
  }
  copy_wire $source $net $temporary
  [$net getWire] append [$temporary getWire]
  odb::dbWire_destroy [$temporary getWire]
}
odb::dbNet_destroy $temporary
odb::dbDatabase_destroy $scratch
utl::info FLW 976 "Wires copied for $copied nets and [dict size $branches] branches"

# ============================================================================
# Lists for the sign-off configuration, the own checks and the run record
# ============================================================================
set file [open [file join $work patch.txt] w]
foreach {role inst} [list history_log $history_log_cell history_drain $history_drain_cell \
                       log_next $log_next_cell drain_next $drain_next_cell clear_n $clear_n_cell \
                       select_n $select_n_cell read16 $read16_cell drain_n $drain_n_cell \
                       read17_history $read17_history_cell read17 $read17_cell \
                       present21_n $present21_n_cell read21 $read21_cell] {
  lassign [center $inst] x y
  puts $file "used\t[$inst getName]\t$role\t[[$inst getMaster] getName]\t[expr {$x / $dbu}]\t[expr {$y / $dbu}]"
}
foreach {role net} [list leaf_log $leaf_log leaf_drain $leaf_drain reset $reset enable $enable \
                      write_data $wdata5 write_clear $write_clear select $select cause_drain $cause_drain] {
  puts $file "tap\t$role\t[$net getName]\t[llength [loads_of $net]]"
}
foreach net $whole {
  puts $file "whole\t[$net getName]"
}
foreach net $moved {
  puts $file "moved\t[$net getName]"
}
dict for {net iterms} $branches {
  puts $file "branch\t[$net getName]"
}
close $file

# The scan listing with the two history registers after the cause register
set file [open [file join $work scan_chains.txt] w]
puts $file "chain\tposition\tinstance\tbranch"
foreach row $chain_rows {
  lassign $row chain position instance branch
  if {$chain eq $cause_chain && [string is integer $position] && $position > $cause_position} {
    incr position 2
  }
  puts $file [join [list $chain $position $instance $branch] \t]
  if {$instance eq [$cause_log_register getName]} {
    puts $file [join [list $chain [expr {$cause_position + 1}] [$history_log_cell getName] $core_branch] \t]
    puts $file [join [list $chain [expr {$cause_position + 2}] [$history_drain_cell getName] $core_branch] \t]
  }
}
close $file

write_db $::env(ECO_OUTPUT)
