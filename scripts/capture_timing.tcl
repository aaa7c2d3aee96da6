# ============================================================================
# capture_timing.tcl    Scan capture timing between the clock branches
# ============================================================================

# Usage: ODB=<database> openroad -no_init -exit scripts/capture_timing.tcl
# Optional: CORNERS, SPEF_DIR (CORNER.spef), HOLD_MARGIN and SETUP_MARGIN
# (0 ns). Each corner is timed in a session of its own.

set script [file normalize [info script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set hold_margin  [setting HOLD_MARGIN 0.0]
set setup_margin [setting SETUP_MARGIN 0.0]
set corners      [setting CORNERS {slow fast}]

# Branch of a register clock pin: the test mux it lies behind, found by
# walking up the tree through buffers and clock gates.
proc branch_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return pat
    }
    set name [$driver getName]
    if {[string match *ret_clk_mux* $name]} {
      return ret
    } elseif {[string match *host_clk_mux* $name]} {
      return host
    }
    set input "NULL"
    foreach pin {A CLK} {
      if {[$driver findITerm $pin] ne "NULL"} {
        set input [$driver findITerm $pin]
        break
      }
    }
    if {$input eq "NULL"} {
      return pat
    }
    set net [$input getNet]
  }
  return pat
}

proc failing_ends {kind from to margin} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to \
               -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  return [llength $paths]
}

proc worst_path {kind from to} {
  set paths [find_timing_paths -path_delay $kind -from $from -to $to \
               -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return [list "" "" ""]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] \
               [get_full_name [get_property $path startpoint]] \
               [get_full_name [get_property $path endpoint]]]
}

# ============================================================================
# One corner
# ============================================================================
proc measure {corner} {
  global hold_margin setup_margin

  # --------------------------------------------------------------------------
  # Views and parasitics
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

  # --------------------------------------------------------------------------
  # Capture mode
  # --------------------------------------------------------------------------
  # One clock at 25 MHz reaches every branch through the test muxes, so the
  # crossings of the functional mode are synchronous here and carry no
  # exception. rst_n is held inactive by the tester, as in shift.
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

  set spef [file join [setting SPEF_DIR ""] $corner.spef]
  if {[setting SPEF_DIR ""] ne "" && [file exists $spef]} {
    read_spef $spef
  } else {
    source [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement
  }

  # --------------------------------------------------------------------------
  # Registers by branch
  # --------------------------------------------------------------------------
  set branches [dict create pat {} ret {} host {}]
  foreach pin [all_registers -clock_pins] {
    if {![get_property $pin is_register_clock]} continue
    set cell [get_cells -of_objects $pin]
    dict lappend branches [branch_of [sta::sta_to_db_pin $pin]] $cell
  }

  set rows {}
  dict for {branch cells} $branches {
    lappend rows [list registers_$branch INFO "[llength $cells] registers on the $branch branch"]
  }

  # --------------------------------------------------------------------------
  # Paths between branches
  # --------------------------------------------------------------------------
  foreach {from to} {pat ret ret pat pat host host pat ret host host ret} {
    set sources [dict get $branches $from]
    set ends    [dict get $branches $to]
    if {[llength $sources] == 0 || [llength $ends] == 0} continue
    foreach {kind check margin} [list min hold $hold_margin max setup $setup_margin] {
      lassign [worst_path $kind $sources $ends] slack start end
      set key ${check}_${from}_${to}_$corner
      if {$slack eq ""} {
        lappend rows [list $key INFO "no path"]
      } else {
        set text [format "%+.3f ns  %s -> %s" $slack $start $end]
        if {$slack < $margin} {
          set text "[failing_ends $kind $sources $ends $margin] endpoints, worst $text"
        }
        lappend rows [list $key [expr {$slack >= $margin ? "PASS" : "FAIL"}] $text]
      }
    }
  }

  # --------------------------------------------------------------------------
  # Synchronizer inputs
  # --------------------------------------------------------------------------
  # Gray pointers and held data end on the first stage of a synchronizer or
  # on a register that a synchronized flag enables.
  set first_stages [get_cells -quiet -hierarchical *stage1_q*]
  foreach {name pattern} {gray *gray_q* held *held_q* entry *entry_q*} {
    set sources [get_cells -quiet -hierarchical $pattern]
    if {[llength $sources] == 0} continue
    lassign [worst_path min $sources [all_registers]] slack start end
    if {$slack ne ""} {
      lappend rows [list hold_${name}_$corner [expr {$slack >= $hold_margin ? "PASS" : "FAIL"}] \
                      [format "%+.3f ns  %s -> %s" $slack $start $end]]
    }
  }
  if {[llength $first_stages] > 0} {
    lassign [worst_path min [all_registers] $first_stages] slack start end
    if {$slack ne ""} {
      lappend rows [list hold_synchronizer_$corner [expr {$slack >= $hold_margin ? "PASS" : "FAIL"}] \
                      [format "%+.3f ns  %s -> %s" $slack $start $end]]
    }
  }

  # --------------------------------------------------------------------------
  # Whole design
  # --------------------------------------------------------------------------
  set hold  [worst_slack -min]
  set setup [worst_slack -max]
  lappend rows [list hold_all_$corner [expr {$hold >= $hold_margin ? "PASS" : "FAIL"}] \
                  [format "worst hold slack %+.3f ns in capture mode" $hold]]
  lappend rows [list setup_all_$corner [expr {$setup >= $setup_margin ? "PASS" : "FAIL"}] \
                  [format "worst setup slack %+.3f ns at 40 ns" $setup]]
  return $rows
}

# ============================================================================
# Runs and table
# ============================================================================
if {[info exists ::env(CORNER)]} {
  if {[catch {measure $::env(CORNER)} rows]} {
    set rows [list [list measure_$::env(CORNER) FAIL "timing failed: $rows"]]
  }
  foreach row $rows {
    puts "ROW\t[join $row \t]"
  }
  exit 0
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts "capture_timing: no database at [setting ODB {(ODB unset)}]"
  exit 1
}

set rows {}
foreach corner $corners {
  set ::env(CORNER) $corner
  catch {exec openroad -no_init -no_splash -exit $script 2>@1} output
  set found 0
  foreach line [split $output \n] {
    if {[string match "ROW\t*" $line]} {
      lappend rows [lrange [split $line \t] 1 end]
      set found 1
    }
  }
  if {!$found} {
    lappend rows [list measure_$corner FAIL "session ended without a result"]
  }
}

set failed 0
puts [format "%-6s %-28s %s" result key measurement]
puts [string repeat - 100]
foreach row $rows {
  lassign $row key result text
  puts [format "%-6s %-28s %s" $result $key $text]
  if {$result eq "FAIL"} {
    set failed 1
  }
}
exit $failed
