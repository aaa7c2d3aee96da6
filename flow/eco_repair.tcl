# ============================================================================
# eco_repair.tcl    Slew, setup and test-mode hold repair of a database
# ============================================================================

# Usage: ECO_INPUT=<database> ECO_OUTPUT=<database> \
#          openroad -no_init -exit -threads 4 flow/eco_repair.tcl
# ECO_MODE=setup runs the setup stage alone on a routed, repaired chip
# (section "Setup stage" below).
# Optional: ECO_WORK (scratch folder, default beside ECO_OUTPUT),
# HOLD_MARGIN (0.1 ns), SETUP_GUARD (0.1 ns), SETUP_LOSS (0.0 ns),
# SLEW_MARGIN (20%), CAP_MARGIN (20%), THREADS (4).

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hold_margin [setting HOLD_MARGIN 0.1]
set setup_guard [setting SETUP_GUARD 0.1]
set setup_loss  [setting SETUP_LOSS 0.0]
set slew_margin [setting SLEW_MARGIN 20]
set cap_margin  [setting CAP_MARGIN 20]
set threads     [setting THREADS 4]
set func_sdc    $root/flow/sdc/blida_tpe_func.sdc
source $root/flow/eco_electrical.tcl
set shift_sdc   $root/flow/sdc/blida_tpe_shift.sdc

# ============================================================================
# Views and constraints
# ============================================================================
proc corner_libraries {corner} {
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  lassign [dict get $views $corner] cells pads memories
  # The standard cells are the flow's copy of the views, as sign-off reads them.
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib
  set libraries [list $platform/sg13g2_stdcell_$cells.lib \
                      $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
  foreach memory {1P_512x64_c2_bm_bist 1P_1024x64_c2_bm_bist 2P_1024x32_c2_bm_bist} {
    lappend libraries $kit/sg13g2_sram/lib/RM_IHPSG13_${memory}_$memories.lib
  }
  return $libraries
}

# Capture mode as scripts/capture_timing.tcl times it: every branch on
# pat_clk at 25 MHz through the test muxes, so the functional crossings are
# synchronous and carry no exception.
proc capture_constraints {} {
  create_clock -name pat_clk -period 40.0 [get_ports pat_clk]
  set_propagated_clock [all_clocks]
  set_clock_uncertainty -setup 0.30 [all_clocks]
  set_clock_uncertainty -hold  0.05 [all_clocks]
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 1 [get_ports rst_n]
  set_timing_derate -early 0.95
  set_timing_derate -late  1.05
  set_load 10.0 [all_outputs]
  set_input_transition 1.0 [all_inputs]
}

proc mode_constraints {mode} {
  set ::clock_tree_built 1
  switch $mode {
    func    { read_sdc $::func_sdc }
    shift   { read_sdc $::shift_sdc }
    capture { capture_constraints }
  }
}

proc routed_database {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc parasitics {} {
  if {[setting SPEF ""] ne ""} {
    read_spef $::env(SPEF)
  } else {
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }
}

proc endpoint_count {kind margin} {
  set paths [find_timing_paths -path_delay $kind -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1]
  return [llength $paths]
}

proc worst_endpoint {kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path endpoint]]]
    }
  }
  return $worst
}

# ============================================================================
# Session: one mode at one corner
# ============================================================================
# Forwarded clocks take mixed latencies with two corners loaded, so every
# figure is read in a session with one corner and one mode.
proc measure {odb mode corner} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
  read_db $odb
  mode_constraints $mode
  parasitics

  # Pins short of the hold margin, for the repair session
  if {[setting HOLD_LIST ""] ne ""} {
    set file [open $::env(HOLD_LIST) w]
    foreach path [find_timing_paths -path_delay min -slack_max $::hold_margin \
                    -group_path_count 100000 -endpoint_path_count 1] {
      puts $file "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $file
  }

  set rows {}
  foreach {check kind} {setup max hold min} {
    lassign [worst_endpoint $kind] slack endpoint
    if {$slack eq ""} continue
    lappend rows [list $mode $corner $check \
                    [format %.3f $slack] \
                    [format %.2f [total_negative_slack -$kind]] \
                    [endpoint_count $kind 0.0] $endpoint]
  }
  # Slew and capacitance over their limits on the nets that the repair may
  # change (chip ports and clock nets are judged elsewhere)
  if {$corner eq "slow" && $mode eq "func"} {
    set over {slew 0 capacitance 0}
    foreach row [electrical_rows "" 0 0] {
      lassign $row kind pin
      if {[electrical_net $pin] ne ""} {
        dict incr over $kind
      }
    }
    lappend rows [list $mode $corner electrical [dict get $over slew] [dict get $over capacitance] 0 ""]
  }
  set buffers 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]] ||
        [string match sg13g2_dlygate* [[$inst getMaster] getName]]} {
      incr buffers
    }
  }
  lappend rows [list $mode $corner cells [llength [[ord::get_db_block] getInsts]] $buffers 0 ""]
  return $rows
}

# ============================================================================
# Session: repair
# ============================================================================
# Shift and capture are loaded as two modes, each at both corners, so that
# the one hold repair sees them both. The functional mode joins at the slow
# corner alone, where the repair then protects its setup. Its fast corner
# stays out, because the forwarded clocks' mixed latencies there give hold
# misses on the output pads that no single corner has.
# Pins of every signal net, to find the nets that a repair changed
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {block pins_before} {
  set changed {}
  dict for {name pins} [net_pins $block] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed [$block findNet $name]
    }
  }
  return $changed
}

# ============================================================================
# Legalization and incremental routing of the changed cells and nets
# ============================================================================
proc eco_route {block before pins_before routed work} {
  # --------------------------------------------------------------------------
  # Incremental routing start
  # --------------------------------------------------------------------------
  # The incremental router starts from the global routes kept in the
  # database, and a database without them is routed globally first. It
  # starts after every repair, since the resizer refuses to work on extracted
  # parasitics once it has started (EST-0104). Each net that the repairs
  # changed is marked for it by taking one pin off and on again.
  set repaired_nets [changed_nets $block $pins_before]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          lappend repaired_nets $net
        }
      }
    }
  }
  set repaired_nets [lsort -unique $repaired_nets]
  if {$routed} {
    if {![grt::have_routes]} {
      global_route -congestion_iterations 60 -allow_congestion
    }
    global_route -start_incremental
    foreach net $repaired_nets {
      foreach iterm [$net getITerms] {
        if {![[$iterm getInst] isDoNotTouch]} {
          $iterm disconnect
          $iterm connect $net
          break
        }
      }
    }
  }
  utl::info FLW 983 "Repairs changed [llength $repaired_nets] nets"

  # --------------------------------------------------------------------------
  # Legalization of the new cells
  # --------------------------------------------------------------------------
  # Cells that were there before, and kept their size, stay where they are,
  # so that only new and resized cells move.
  set kept {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
        [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend kept $inst
    }
  }
  detailed_placement
  foreach inst $kept {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set changed {}
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      lappend changed $inst
      incr added
    } elseif {[dict get $before $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend changed $inst
      incr resized
    }
  }
  utl::info FLW 980 "Repair added $added cells and resized or moved $resized"

  # --------------------------------------------------------------------------
  # Incremental routing
  # --------------------------------------------------------------------------
  # Every net on a new, resized or moved cell is routed again, since its old
  # wires end on pins that have gone or moved.
  if {$routed} {
    set nets [dict create]
    foreach net [changed_nets $block $pins_before] {
      dict set nets [$net getName] $net
    }
    foreach inst $changed {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    set rewired 0
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rewired
      }
    }
    utl::info FLW 982 "[dict size $nets] nets on changed cells, wires removed from $rewired"
    global_route -end_incremental -verbose

    set route_options [list -output_drc [file join $work route_drc.rpt] -verbose 1]
    # Rerouted long nets can break the antenna rule again, so diodes and a
    # detailed route are repeated up to three times.
    detailed_route {*}$route_options
    for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
      detailed_route {*}$route_options
    }
    check_antennas -report_file [file join $work antennas.log]
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
  }

}

proc repair {input output work} {
  global hold_margin setup_guard slew_margin cap_margin

  foreach corner {slow fast} {
    foreach library [corner_libraries $corner] {
      read_liberty $library
    }
  }
  read_db $input
  set block  [ord::get_db_block]
  set routed [routed_database]

  # Fillers go ahead of the parasitics, since removing them later leaves
  # the estimator inconsistent with the SPEF (EST-0104).
  if {$routed} {
    remove_fillers
  }
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  # --------------------------------------------------------------------------
  # Modes and scenes
  # --------------------------------------------------------------------------
  set ::clock_tree_built 1
  read_sdc -mode shift $::shift_sdc
  set_mode capture
  capture_constraints
  read_sdc -mode func $::func_sdc
  foreach {scene mode corner} {
    shift_slow   shift   slow
    shift_fast   shift   fast
    capture_slow capture slow
    capture_fast capture fast
    func_slow    func    slow
  } {
    define_scene $scene -mode $mode -liberty [corner_libraries $corner]
  }
  # On a routed database the extracted SPEF stands over placement
  # estimates, so that the setup guard sees the routed slack, and the nets
  # that the repair changes are estimated again from placement.
  source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  if {$routed && [setting SPEF_SLOW ""] ne ""} {
    foreach scene {shift_slow capture_slow func_slow} {
      read_spef -corner $scene $::env(SPEF_SLOW)
    }
    foreach scene {shift_fast capture_fast} {
      read_spef -corner $scene $::env(SPEF_FAST)
    }
  }

  # The resizer estimates every net that it changes. The SPEF is never read
  # again, since its entries for those nets would stand over the estimates.
  proc refresh_parasitics {routed} {
    if {!$routed} {
      estimate_parasitics -placement
    }
  }

  # --------------------------------------------------------------------------
  # Slew, capacitance and setup
  # --------------------------------------------------------------------------
  # Nets that the router took round congested areas are longer than their
  # placement, so they are judged on the extracted SPEF. The nets of the bond
  # pads carry the board load and stay as they are. Buffer removal is left
  # out, so that every net that the repair changes is found by its pins.
  if {$routed} {
    source $::root/flow/fastroute.tcl
  }
  set port_nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK} && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend port_nets $net
    }
  }
  set pins_before [net_pins $block]
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin -verbose
  repair_timing -setup -setup_margin 0.1 -skip_buffer_removal -verbose

  # --------------------------------------------------------------------------
  # Hold
  # --------------------------------------------------------------------------
  repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_guard -verbose
  foreach net $port_nets {
    $net setDoNotTouch 0
  }

  # --------------------------------------------------------------------------
  # Scan inputs left short
  # --------------------------------------------------------------------------
  # The repair gives up on some scan inputs fed from the host_rxd pads
  # (RSZ-0064). A scan input is read in the test modes alone, so each round
  # puts a delay cell in front of every such pin that is still short, on a
  # net of its own, which leaves the functional loads of the net as they were.
  # The functional mode still times a scan input (the cell's checks have no
  # condition), and one from a host_rxd pad into the pattern clock is held to
  # the crossings' 10 ns there, so a cell that leaves it under the guard is
  # taken out again and the pin is left as it is.
  set index 0
  set refused [dict create]
  for {set round 1} {$round <= 6} {incr round} {
    set short [dict create]
    foreach scene {shift_slow shift_fast capture_slow capture_fast} {
      foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set name [get_full_name [get_property $path endpoint]]
        if {![string match */SCD $name] || [dict exists $refused $name]} continue
        set deficit [expr {$hold_margin - [get_property $path slack]}]
        if {![dict exists $short $name] || [dict get $short $name] < $deficit} {
          dict set short $name $deficit
        }
      }
    }
    if {[dict size $short] == 0} break

    set inserted [dict create]
    dict for {name deficit} $short {
      set cell [expr {$deficit > 0.2 ? "sg13g2_dlygate4sd3_1" : "sg13g2_dlygate4sd1_1"}]
      set pin [get_pins $name]
      incr index
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name scan_hold_$index -net_name scan_hold_$index
      foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set inserted $name [[$iterm getInst] getName]
        }
      }
    }
    refresh_parasitics $routed

    dict for {name cell} $inserted {
      set path [lindex [find_timing_paths -path_delay max -scenes func_slow -to [get_pins $name]] 0]
      if {$path ne "" && [get_property $path slack] < $setup_guard} {
        # remove_buffers with no match strips every buffer, the tree too
        if {[string match scan_hold_* $cell] && [llength [get_cells -quiet $cell]] == 1} {
          remove_buffers [get_cells $cell]
        }
        dict set refused $name 1
      }
    }
    utl::info FLW 981 "Round $round: delay cells on [dict size $short] scan inputs, [dict size $refused] refused so far"
    refresh_parasitics $routed
  }

  # --------------------------------------------------------------------------
  # Functional hold at the fast corner
  # --------------------------------------------------------------------------
  # Forwarded clocks take mixed latencies with two corners loaded, so the
  # functional mode's fast corner is timed in a session of its own, and the
  # pins that it found short of the margin get a delay cell here, sized to
  # the shortfall. An output port gets it at its pad's input. A cell that
  # leaves the pin's setup at the slow corner under the guard is taken out.
  set hold_list [setting HOLD_LIST ""]
  if {$hold_list ne ""} {
    set file [open $hold_list r]
    set lines [split [read $file] \n]
    close $file
    set fixed 0
    set refused 0
    foreach line $lines {
      if {[llength $line] != 2} continue
      lassign $line name slack
      set port [get_ports -quiet $name]
      if {$port ne ""} {
        set pin ""
        foreach iterm [[[$block findBTerm $name] getNet] getITerms] {
          set data [[$iterm getInst] findITerm c2p]
          if {$data ne "NULL"} {
            set pin [get_pins "[[$iterm getInst] getName]/c2p"]
          }
        }
        if {$pin eq ""} continue
        set setup_to $port
      } else {
        set pin [get_pins $name]
        set setup_to $pin
      }
      set deficit [expr {$hold_margin - $slack}]
      set cell [expr {$deficit <= 0.08 ? "sg13g2_dlygate4sd1_1" :
                      $deficit <= 0.16 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1"}]
      incr index
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name func_hold_$index -net_name func_hold_$index
      refresh_parasitics $routed
      set path [lindex [find_timing_paths -path_delay max -scenes func_slow -to $setup_to] 0]
      if {$path ne "" && [get_property $path slack] < $setup_guard} {
        # remove_buffers with no match strips every buffer, the tree too
        if {[llength [get_cells -quiet func_hold_$index]] == 1} {
          remove_buffers [get_cells func_hold_$index]
        }
        incr refused
      } else {
        incr fixed
      }
    }
    utl::info FLW 984 "Fast functional hold: delay cells on $fixed pins, $refused refused"
  }

  eco_route $block $before $pins_before $routed $work
  write_db $output
}

# ============================================================================
# Session: electrical repair on extracted parasitics
# ============================================================================
# repair_design estimates each net from placement before it judges it, so
# the drivers of nets that the extraction puts near their slew or
# capacitance limit are strengthened first, on the extraction alone, then
# legalized and rerouted. The resizer's own repairs need the placement
# estimator, with which the cell swaps here stop (EST-0104), so this is a
# session of its own. It runs again on the repaired chip, since rerouting
# lengthens some nets beside the changed ones.
proc electrical {input output work} {
  global slew_margin cap_margin
  foreach library [corner_libraries slow] {
    read_liberty $library
  }
  read_db $input
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  mode_constraints func
  read_spef $::env(SPEF_SLOW)
  source $::root/flow/fastroute.tcl
  set pins_before [net_pins $block]
  lassign [electrical_repair "" $slew_margin $cap_margin $::env(ECO_PREFIX)] resized inserted
  if {$resized + $inserted > 0} {
    eco_route $block $before $pins_before 1 $work
    write_db $output
  }
}

# ============================================================================
# Session: setup paths strengthened on extracted parasitics
# ============================================================================
# repair_timing judges each net that it changes on the placement estimate,
# and the router takes some nets far round, so a path that it reports as
# mended can still fail on the extraction: the pattern reset's buffer tree
# to the sites' fetch registers, strings of sg13g2_buf_1 each driving up to
# 0.23 pF over 0.5 to 1.1 ns, read -0.455 ns of recovery after the repair
# (run signoff_8). This session reads the extraction of the routed chip,
# takes the worst path to every endpoint with less than SETUP_ECO_MARGIN
# (0.1 ns) of setup, and strengthens each cell on it whose stage takes more
# than SETUP_ECO_STAGE (0.4 ns): a larger cell of its family, buffers four
# times at least (electrical_upsize). Macros, pads, clock and fixed cells are
# left. The cells are legalized and their nets routed again (eco_route).
proc setup_strengthen {input output work} {
  foreach library [corner_libraries slow] {
    read_liberty $library
  }
  read_db $input
  set block [ord::get_db_block]
  remove_fillers
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  mode_constraints func
  read_spef $::env(SPEF_SLOW)
  source $::root/flow/fastroute.tcl
  set pins_before [net_pins $block]
  set margin [setting SETUP_ECO_MARGIN 0.1]
  set stage_limit [setting SETUP_ECO_STAGE 0.4]

  set paths [find_timing_paths -path_delay max -slack_max $margin \
               -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set chosen [dict create]
  foreach path $paths {
    set input_arrival ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "input"} {
        set input_arrival $arrival
        continue
      }
      if {$input_arrival eq "" || $arrival - $input_arrival <= $stage_limit} {
        continue
      }
      if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} {
        continue
      }
      set inst [$block findInst [get_full_name $cell]]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [$inst isFixed] ||
          [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
        continue
      }
      set stage [expr {$arrival - $input_arrival}]
      if {![dict exists $chosen [$inst getName]] || [dict get $chosen [$inst getName]] < $stage} {
        dict set chosen [$inst getName] $stage
      }
    }
  }

  set resized 0
  dict for {name stage} $chosen {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [electrical_upsize $master]
    if {$larger eq ""} {
      utl::info FLW 996 "Setup: $name ($master, stage [format %.3f $stage] ns) has no larger cell"
      continue
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells $larger] 0]
    incr resized
    utl::info FLW 997 "Setup: $name $master -> $larger (stage [format %.3f $stage] ns)"
  }
  utl::info FLW 998 "Setup strengthening: [llength $paths] endpoints under [format %.2f $margin] ns, $resized cells resized"
  if {$resized > 0} {
    eco_route $block $before $pins_before 1 $work
    write_db $output
  }
}

# ============================================================================
# Sessions
# ============================================================================
if {[info exists ::env(ECO_STEP)]} {
  switch $::env(ECO_STEP) {
    measure {
      if {[catch {measure $::env(ODB) $::env(MODE) $::env(CORNER)} rows]} {
        set rows [list [list $::env(MODE) $::env(CORNER) error $rows 0 0 ""]]
      }
      foreach row $rows {
        puts "ROW\t[join $row \t]"
      }
    }
    repair {
      repair $::env(ODB) $::env(ECO_REPAIRED) $::env(ECO_WORK)
    }
    electrical {
      electrical $::env(ODB) $::env(ECO_REPAIRED) $::env(ECO_WORK)
    }
    setup {
      setup_strengthen $::env(ODB) $::env(ECO_REPAIRED) $::env(ECO_WORK)
    }
  }
  exit 0
}

# ============================================================================
# Stage
# ============================================================================
set input  [file normalize [setting ECO_INPUT ""]]
set output [file normalize [setting ECO_OUTPUT ""]]
if {![file exists $input] || $output eq ""} {
  puts "eco_repair: ECO_INPUT must name a database and ECO_OUTPUT a new one"
  exit 1
}
set work [file normalize [setting ECO_WORK [file join [file dirname $output] eco_repair]]]
file mkdir $work

set probe [odb::dbDatabase_create]
odb::read_db $probe $input
set routed 0
foreach net [[[$probe getChip] getBlock] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
odb::dbDatabase_destroy $probe

proc session {log args} {
  set command [list openroad -no_init -no_splash -exit -threads $::threads $::script]
  set status [catch {exec env {*}$args {*}$command >& $log} message]
  return $status
}

# A routed database is extracted by sign-off's own parasitics check, so that
# every session reads the parasitics, via resistances and corner scaling
# that sign-off will. The check reads the flow's result folder, which is
# laid out for it with links. A placed database is estimated from placement.
proc signoff_parasitics {odb tag} {
  set folder [file join $::work $tag]
  file delete -force $folder
  file mkdir $folder
  file link -symbolic [file join $folder 6_final_named.odb] $odb
  file link -symbolic [file join $folder 1_2_yosys.v] \
    [file join [file dirname $::input] 1_2_yosys.v]
  set out [file join $::work ${tag}_signoff]
  catch {exec sh -c "cd $::root && signoff run signoff/blida_tpe.toml --only parasitics \
           --out $out -D results=$folder" >& [file join $::work ${tag}_parasitics.log]}
  set spefs {}
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef [file join $out parasitics $name.spef]
    if {![file exists $spef]} {
      return {}
    }
    dict set spefs $corner $spef
  }
  return $spefs
}

# The twelve sessions of a comparison run four at a time, one thread each.
proc figures {odb tag} {
  set spefs {slow "" fast ""}
  if {$::routed} {
    set spefs [signoff_parasitics $odb $tag]
    if {$spefs eq ""} {
      return [list [list func slow error "no parasitics, see ${tag}_parasitics.log" 0 0 ""]]
    }
  }
  set jobs {}
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      lappend jobs [list $mode $corner [file join $::work ${tag}_${mode}_$corner.log]]
    }
  }
  set rows {}
  while {[llength $jobs] > 0} {
    set batch [lrange $jobs 0 3]
    set jobs  [lrange $jobs 4 end]
    set running {}
    foreach job $batch {
      lassign $job mode corner log
      set hold_list ""
      if {$mode eq "func" && $corner eq "fast"} {
        set hold_list [file join $::work ${tag}_func_fast_hold.txt]
      }
      set command [list env ECO_STEP=measure ODB=$odb MODE=$mode CORNER=$corner \
                     SPEF=[dict get $spefs $corner] HOLD_LIST=$hold_list \
                     openroad -no_init -no_splash -exit -threads 1 $::script]
      lappend running [list $mode $corner $log [open "|$command 2>@1" r]]
    }
    foreach job $running {
      lassign $job mode corner log channel
      set text [read $channel]
      catch {close $channel}
      set file [open $log w]
      puts -nonewline $file $text
      close $file
      set found 0
      foreach line [split $text \n] {
        if {[string match "ROW\t*" $line]} {
          lappend rows [lrange [split $line \t] 1 end]
          set found 1
        }
      }
      if {!$found} {
        lappend rows [list $mode $corner error "no result, see $log" 0 0 ""]
      }
    }
  }
  return $rows
}

proc figure {rows mode corner check column} {
  foreach row $rows {
    if {[lrange $row 0 2] eq [list $mode $corner $check]} {
      return [lindex $row $column]
    }
  }
  return ""
}

# --------------------------------------------------------------------------
# Setup stage (ECO_MODE=setup)
# --------------------------------------------------------------------------
# On the routed, repaired chip: an electrical round and the setup session,
# each on the extraction of its input, then every mode and corner measured
# on the new extraction. The stage writes nothing, and exits 1, if
# functional setup ends below 0, or does not rise where the setup session
# changed the chip, or if a hold figure falls below the smaller of its old
# value and 0.
proc table {before after} {
  puts [format "%-8s %-5s %-6s %10s %10s %10s %10s" mode corner check \
          "WNS before" "WNS after" "ends before" "ends after"]
  puts [string repeat - 70]
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      foreach check {setup hold} {
        puts [format "%-8s %-5s %-6s %10s %10s %10s %10s" $mode $corner $check \
                [figure $before $mode $corner $check 3] [figure $after $mode $corner $check 3] \
                [figure $before $mode $corner $check 5] [figure $after $mode $corner $check 5]]
      }
    }
  }
}

if {[setting ECO_MODE repair] eq "setup"} {
  if {!$routed} {
    puts "eco_repair: the setup stage needs a routed database"
    exit 1
  }
  set before [figures $input setup_before]
  set spef [file join $work setup_before_signoff parasitics slow_1p08V_125C.spef]
  if {![file exists $spef]} {
    puts "eco_repair: no parasitics of the input, see $work/setup_before_parasitics.log"
    exit 1
  }
  # An electrical round first: the routes and antenna diodes of the clock
  # and earlier rounds lengthen and load some nets, such as the test_mode
  # net from its pad, which the repair stage saw within its limits.
  set current $input
  set elec [file join $work setup_elec.odb]
  file delete -force $elec
  session [file join $work setup_elec.log] ECO_STEP=electrical ODB=$input \
    ECO_REPAIRED=$elec ECO_WORK=$work SPEF_SLOW=$spef ECO_PREFIX=setup_elec
  if {[file exists $elec]} {
    set spefs [signoff_parasitics $elec setup_elec]
    if {$spefs eq ""} {
      puts "eco_repair: no parasitics after the electrical round, see $work/setup_elec_parasitics.log"
      exit 1
    }
    set current $elec
    set spef [dict get $spefs slow]
  } elseif {[catch {exec grep -q "FLW-0993" [file join $work setup_elec.log]}]} {
    puts "eco_repair: the electrical round failed, see $work/setup_elec.log"
    exit 1
  }
  set result [file join $work setup.odb]
  file delete -force $result
  session [file join $work setup.log] ECO_STEP=setup ODB=$current ECO_REPAIRED=$result \
    ECO_WORK=$work SPEF_SLOW=$spef
  if {[file exists $result]} {
    set current $result
  } elseif {[catch {exec grep -q "FLW-0998" [file join $work setup.log]}]} {
    puts "eco_repair: the setup session failed, see $work/setup.log"
    exit 1
  }
  if {$current eq $input} {
    puts "eco_repair: no net to repair and no cell to strengthen, the input is copied"
    table $before $before
    file copy -force $input $output
    exit 0
  }
  set result $current
  set after [figures $result setup_after]
  table $before $after
  set setup_before [figure $before func slow setup 3]
  set setup_after  [figure $after func slow setup 3]
  foreach value [list $setup_before $setup_after] {
    if {$value eq "" || ![string is double $value]} {
      puts "eco_repair: functional setup could not be read, nothing written"
      exit 1
    }
  }
  # Functional setup must end at 0 or above, and rise where the setup
  # session changed the chip.
  if {$setup_after < 0.0 || ($current ne $elec && $setup_after <= $setup_before)} {
    puts [format "eco_repair: functional setup %.3f -> %.3f ns, nothing written" \
            $setup_before $setup_after]
    exit 1
  }
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      set old [figure $before $mode $corner hold 3]
      set new [figure $after $mode $corner hold 3]
      if {![string is double -strict $old] || ![string is double -strict $new]} {
        puts "eco_repair: $mode $corner hold could not be read, nothing written"
        exit 1
      }
      if {$new < min($old, 0.0)} {
        puts [format "eco_repair: %s %s hold fell from %.3f to %.3f ns, nothing written" \
                $mode $corner $old $new]
        exit 1
      }
    }
  }
  file mkdir [file dirname $output]
  file copy -force $result $output
  puts [format "eco_repair: wrote %s, functional setup %.3f -> %.3f ns" $output $setup_before $setup_after]
  exit 0
}

# --------------------------------------------------------------------------
# Before
# --------------------------------------------------------------------------
set before [figures $input before]
set hold_list [file join $work before_func_fast_hold.txt]
if {$routed && ![file exists $hold_list]} {
  puts "eco_repair: the fast functional session listed no hold pins, see $work/before_func_fast_fast.log"
  exit 1
}

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------
set spef_slow [expr {$routed ? [file join $work before_signoff parasitics slow_1p08V_125C.spef] : ""}]
set spef_fast [expr {$routed ? [file join $work before_signoff parasitics fast_1p32V_m40C.spef] : ""}]

# Electrical round on the routed input, extracted again after it
proc electrical_round {odb spef tag} {
  set result [file join $::work $tag.odb]
  file delete -force $result
  session [file join $::work $tag.log] ECO_STEP=electrical ODB=$odb \
    ECO_REPAIRED=$result ECO_WORK=$::work SPEF_SLOW=$spef ECO_PREFIX=$tag
  if {[file exists $result]} {
    return $result
  }
  if {[catch {exec grep -q "FLW-0993" [file join $::work $tag.log]}]} {
    puts "eco_repair: the electrical round failed, see $::work/$tag.log"
    exit 1
  }
  return ""
}
set repair_input $input
if {$routed} {
  set first [electrical_round $input $spef_slow elec1]
  if {$first ne ""} {
    set spefs [signoff_parasitics $first elec1]
    if {$spefs eq ""} {
      puts "eco_repair: no parasitics after the electrical round, see $work/elec1_parasitics.log"
      exit 1
    }
    set repair_input $first
    set spef_slow [dict get $spefs slow]
    set spef_fast [dict get $spefs fast]
  }
}

set repaired [file join $work repaired.odb]
file delete -force $repaired
session [file join $work repair.log] ECO_STEP=repair ODB=$repair_input \
  ECO_REPAIRED=$repaired ECO_WORK=$work SPEF_SLOW=$spef_slow SPEF_FAST=$spef_fast \
  HOLD_LIST=[expr {[file exists $hold_list] ? $hold_list : ""}]
if {![file exists $repaired]} {
  puts "eco_repair: the repair wrote no database, see $work/repair.log"
  exit 1
}

# --------------------------------------------------------------------------
# After
# --------------------------------------------------------------------------
set after [figures $repaired after]

# --------------------------------------------------------------------------
# Electrical round on the rerouted chip
# --------------------------------------------------------------------------
set spef_after [file join $work after_signoff parasitics slow_1p08V_125C.spef]
if {!$routed} {
} elseif {[file exists $spef_after]} {
  set second [electrical_round $repaired $spef_after elec2]
  if {$second ne ""} {
    set first_after $after
    set repaired $second
    set after [figures $repaired final]
  }
} else {
  puts "eco_repair: no parasitics of the repaired chip, see $work/after_parasitics.log"
  exit 1
}

puts [format "%-8s %-5s %-6s %10s %10s %10s %10s %10s %10s" \
        mode corner check "WNS before" "WNS after" "TNS before" "TNS after" \
        "ends before" "ends after"]
puts [string repeat - 100]
foreach mode {func shift capture} {
  foreach corner {slow fast} {
    foreach check {setup hold electrical cells} {
      puts [format "%-8s %-5s %-6s %10s %10s %10s %10s %10s %10s" $mode $corner $check \
              [figure $before $mode $corner $check 3] [figure $after $mode $corner $check 3] \
              [figure $before $mode $corner $check 4] [figure $after $mode $corner $check 4] \
              [figure $before $mode $corner $check 5] [figure $after $mode $corner $check 5]]
    }
  }
}

puts "electrical: pins over their slew limit (WNS columns) and capacitance limit (TNS columns)"
puts "  on nets inside the core at the slow corner, extracted"
if {[info exists first_after]} {
  puts [format "before the second electrical round: %s slew, %s capacitance" \
          [figure $first_after func slow electrical 3] [figure $first_after func slow electrical 4]]
}

# --------------------------------------------------------------------------
# Functional setup guard
# --------------------------------------------------------------------------
set setup_before [figure $before func slow setup 3]
set setup_after  [figure $after func slow setup 3]
if {$setup_before eq "" || $setup_after eq "" ||
    ![string is double $setup_before] || ![string is double $setup_after]} {
  puts "eco_repair: functional setup could not be read, nothing written"
  exit 1
}
set loss [expr {$setup_before - $setup_after}]
if {$loss > $setup_loss} {
  puts [format "eco_repair: functional setup fell from %.3f to %.3f ns (limit %.3f ns), nothing written" \
          $setup_before $setup_after $setup_loss]
  exit 1
}
file mkdir [file dirname $output]
file copy -force $repaired $output
puts [format "eco_repair: wrote %s, functional setup %.3f -> %.3f ns" $output $setup_before $setup_after]
exit 0
