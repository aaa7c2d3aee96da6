# ============================================================================
# clock_tree_report.tcl    Clock insertion, skew and clock slew by corner
# ============================================================================

# Usage: ODB=<database> openroad -no_init -exit scripts/clock_tree_report.tcl
# Optional: CORNERS, SPEF_DIR (CORNER.spef), FUNC_SDC, SHIFT_SDC,
# MAX_INSERTION (3.5 ns), MAX_SKEW (0.8 ns), WATCH (register name globs
# whose clock arrivals are listed).

# Each corner and mode is timed in a session of its own, because a session
# with more than one corner mixes the forwarded clocks' latencies.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set max_insertion [setting MAX_INSERTION 3.5]
set max_skew      [setting MAX_SKEW 0.8]
set corners       [setting CORNERS {slow fast}]
set modes [dict create \
  func  [setting FUNC_SDC  $root/flow/sdc/blida_tpe_func.sdc] \
  shift [setting SHIFT_SDC $root/flow/sdc/blida_tpe_shift.sdc]]

# ============================================================================
# One corner and mode
# ============================================================================
proc measure {corner mode sdc} {
  global max_insertion max_skew

  # --------------------------------------------------------------------------
  # Views
  # --------------------------------------------------------------------------
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set views [dict create \
    slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
    fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  lassign [dict get $views $corner] cells pads memories
  # The standard cells are the flow's copy of the views, as sign-off reads them.
  read_liberty [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$cells.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_$memories.lib] {
    read_liberty $lib
  }
  read_db $::env(ODB)

  # A limit on clock-path slew is caught as the SDC sets it.
  set ::clock_slew_limit ""
  rename ::set_max_transition ::sdc_set_max_transition
  proc ::set_max_transition {args} {
    if {[lsearch -exact $args -clock_path] >= 0} {
      set ::clock_slew_limit [lindex [lsearch -inline -all -not -glob $args -*] 0]
    }
    ::sdc_set_max_transition {*}$args
  }
  set ::clock_tree_built 1
  read_sdc $sdc

  # --------------------------------------------------------------------------
  # Parasitics
  # --------------------------------------------------------------------------
  set spef [file join [setting SPEF_DIR ""] $corner.spef]
  if {[setting SPEF_DIR ""] ne "" && [file exists $spef]} {
    read_spef $spef
    set parasitics extracted
  } else {
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
    set parasitics placement
  }

  # --------------------------------------------------------------------------
  # Insertion and skew
  # --------------------------------------------------------------------------
  # Arrivals at nominal delay, so the OCV derates are set aside. Every
  # register and memory clock pin that pat_clk reaches counts.
  set rows {}
  if {$mode eq "func"} {
    set_timing_derate -early 1.0
    set_timing_derate -late  1.0
    set sinks 0
    set memories 0
    set earliest 1e9
    set latest  -1e9
    set memory_latest -1e9
    set sink_slew 0.0
    foreach pin [all_registers -clock pat_clk -clock_pins] {
      if {[lsearch -exact [get_name [get_property $pin clocks]] pat_clk] < 0} continue
      if {![get_property $pin is_register_clock]} continue
      set early [get_property $pin arrival_min_rise]
      set late  [get_property $pin arrival_max_rise]
      set earliest [expr {min($earliest, $early)}]
      set latest   [expr {max($latest, $late)}]
      set sink_slew [expr {max($sink_slew, [get_property $pin slew_max_rise])}]
      incr sinks
      if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
        incr memories
        set memory_latest [expr {max($memory_latest, $late)}]
      }
    }
    if {$sinks == 0} {
      return [list [list skew_$corner FAIL "no pat_clk sink found"]]
    }
    set skew [expr {$latest - $earliest}]
    lappend rows [list insertion_$corner [expr {$latest <= $max_insertion ? "PASS" : "FAIL"}] \
                    [format "pat_clk insertion %.3f ns, limit %.2f" $latest $max_insertion]]
    lappend rows [list skew_$corner [expr {$skew <= $max_skew ? "PASS" : "FAIL"}] \
                    [format "pat_clk skew %.3f ns over %d sinks with %d memory pins, limit %.2f" \
                       $skew $sinks $memories $max_skew]]
    lappend rows [list arrival_$corner INFO \
                    [format "earliest sink %.3f ns, latest memory pin %.3f ns, sink slew %.3f ns, %s parasitics" \
                       $earliest $memory_latest $sink_slew $parasitics]]

    # Registers named in WATCH (globs), each against the limits
    foreach pattern [setting WATCH ""] {
      set pins [get_pins -quiet -hierarchical "$pattern/CLK"]
      if {[llength $pins] == 0} {
        lappend rows [list watch_$corner FAIL "no register clock pin matches $pattern"]
        continue
      }
      foreach pin $pins {
        set late [get_property $pin arrival_max_rise]
        set ok [expr {$late <= $max_insertion && $late - $earliest <= $max_skew && $latest - [get_property $pin arrival_min_rise] <= $max_skew}]
        lappend rows [list watch_$corner [expr {$ok ? "PASS" : "FAIL"}] \
                        [format "%s at %.3f ns, within %.3f to %.3f ns of the sinks (insertion limit %.2f, skew limit %.2f)" \
                           [get_full_name $pin] $late $earliest $latest $max_insertion $max_skew]]
      }
    }

    # The return and host clocks from their pads, for the record
    foreach clock {ret_clk host_clk} {
      set count 0
      set first 1e9
      set last -1e9
      foreach pin [all_registers -clock $clock -clock_pins] {
        if {![get_property $pin is_register_clock]} continue
        set first [expr {min($first, [get_property $pin arrival_min_rise])}]
        set last  [expr {max($last, [get_property $pin arrival_max_rise])}]
        incr count
      }
      if {$count == 0} {
        lappend rows [list ${clock}_$corner FAIL "no $clock sink found"]
        continue
      }
      lappend rows [list ${clock}_$corner INFO \
                      [format "%s insertion %.3f ns, spread %.3f ns over %d sinks" \
                         $clock $last [expr {$last - $first}] $count]]
    }
  }

  # --------------------------------------------------------------------------
  # Clock-path slew
  # --------------------------------------------------------------------------
  # Every pin of every tree from its source port: buffers, gates, muxes, pads
  # and the clock pins that end it.
  if {$::clock_slew_limit ne ""} {
    set seen [dict create]
    set queue {}
    foreach clock [get_clocks *] {
      lappend queue {*}[get_property $clock sources]
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    set count 0
    while {[llength $queue] > 0} {
      set queue [lassign $queue item]
      # A port's net carries the port's name.
      if {[get_full_name $item] eq [get_name $item] && [llength [get_ports -quiet [get_name $item]]]} {
        set net [get_nets -quiet [get_name $item]]
      } else {
        set net [get_nets -quiet -of_objects $item]
      }
      if {[llength $net] == 0 || $net eq "NULL"} continue
      set outside [llength [get_ports -quiet [get_full_name $net]]]
      foreach pin [get_pins -quiet -of_objects $net] {
        set name [get_full_name $pin]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        if {[llength [get_property $pin clocks]] == 0} continue

        # The board drives and loads a pad's outside pin, so it is passed.
        if {$outside} {
          if {[get_property $pin direction] eq "input"} {
            lappend queue {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
          }
          continue
        }
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        incr count
        if {$slew > $worst} {
          set worst $slew
          set worst_pin $name
        }
        if {$slew > $::clock_slew_limit} {
          incr over
        }
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_register_clock]} {
          lappend queue {*}[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction==output"]
        }
      }
    }
    lappend rows [list clock_slew_${corner}_$mode [expr {$over == 0 && $count > 0 ? "PASS" : "FAIL"}] \
      [format "clock slew %.3f ns at %s, %d of %d pins over %.3f" $worst $worst_pin $over $count $::clock_slew_limit]]
  } else {
    lappend rows [list clock_slew_${corner}_$mode INFO "no set_max_transition -clock_path in the $mode SDC"]
  }
  return $rows
}

# ============================================================================
# Runs and table
# ============================================================================
if {[info exists ::env(CORNER)] && [info exists ::env(MODE)]} {
  if {[catch {measure $::env(CORNER) $::env(MODE) [dict get $modes $::env(MODE)]} rows]} {
    set rows [list [list measure_$::env(CORNER)_$::env(MODE) FAIL "measurement failed: $rows"]]
  }
  foreach row $rows {
    puts "ROW\t[join $row \t]"
  }
  exit 0
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "clock_tree_report: no database at [setting ODB {(ODB unset)}]"
  exit 1
}

set rows {}
foreach corner $corners {
  dict for {mode sdc} $modes {
    set ::env(CORNER) $corner
    set ::env(MODE)   $mode
    catch {exec openroad -no_init -no_splash -exit $script 2>@1} output
    set found 0
    foreach line [split $output \n] {
      if {[string match "ROW\t*" $line]} {
        lappend rows [lrange [split $line \t] 1 end]
        set found 1
      }
    }
    if {!$found} {
      lappend rows [list measure_${corner}_$mode FAIL "session ended without a result"]
    }
  }
}

set failed 0
puts [format "%-6s %-24s %s" result key measurement]
puts [string repeat - 100]
foreach row $rows {
  lassign $row key result text
  puts [format "%-6s %-24s %s" $result $key $text]
  if {$result eq "FAIL"} {
    set failed 1
  }
}
exit $failed
