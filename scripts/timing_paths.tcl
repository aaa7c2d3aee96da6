# ============================================================================
# timing_paths.tcl    Allocation, halt and port paths by corner
# ============================================================================

# Usage: ODB=<database> SPEF_DIR=<folder> openroad -no_init -exit scripts/timing_paths.tcl
# SPEF_DIR holds sign-off's CORNER.spef. Optional: CORNERS, FUNC_SDC,
# SHIFT_SDC. Each mode and corner is timed in a session of its own.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corners [setting CORNERS {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}]
set modes [dict create \
  func  [setting FUNC_SDC  $root/flow/sdc/blida_tpe_func.sdc] \
  shift [setting SHIFT_SDC $root/flow/sdc/blida_tpe_shift.sdc]]

# Worst path of one side between two sets, and its failing endpoints
proc report_path {key side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -sort_by_slack \
               -group_path_count 100000 -endpoint_path_count 1]
  set worst ""
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    if {$slack < 0} {
      incr failing
    }
    if {$worst eq "" || $slack < [get_property $worst slack]} {
      set worst $path
    }
  }
  set check [dict get {max setup min hold} $side]
  if {$worst eq ""} {
    puts "ROW\t$key\t$check\tnone\t0\t0\t\t"
    return
  }
  puts [format "ROW\t%s\t%s\t%.4f\t%d\t%d\t%s\t%s" $key $check [get_property $worst slack] \
          [llength $paths] $failing [get_full_name [get_property $worst startpoint]] \
          [get_full_name [get_property $worst endpoint]]]
}

proc report_both {key args} {
  report_path $key max {*}$args
  report_path $key min {*}$args
}

# Registers among the cells whose names match a pattern
proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet -hierarchical $pattern] {
    if {[dict exists $::register_cells [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  if {[llength $found] == 0} {
    error "no register matches $pattern"
  }
  return $found
}

# Data pins of registers, which leaves out their scan and reset pins
proc data_pins {cells} {
  set pins {}
  foreach cell $cells {
    lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name==D"]
  }
  if {[llength $pins] == 0} {
    error "no data pin on [llength $cells] registers"
  }
  return $pins
}

# ============================================================================
# One mode and corner
# ============================================================================
proc measure {mode corner sdc} {
  # --------------------------------------------------------------------------
  # Views and parasitics
  # --------------------------------------------------------------------------
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set flow [setting FLOW_HOME /opt/orfs/flow]
  set views [dict create \
    slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C} \
    fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  lassign [dict get $views $corner] pads memories
  read_liberty $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_$memories.lib] {
    read_liberty $lib
  }
  read_db $::env(ODB)

  set ::clock_tree_built 1
  read_sdc $sdc
  set_operating_conditions -analysis_type on_chip_variation
  read_spef [file join $::env(SPEF_DIR) $corner.spef]

  puts [format "ROW\tworst\tsetup\t%.4f" [worst_slack -max]]
  puts [format "ROW\tworst\thold\t%.4f" [worst_slack -min]]

  # --------------------------------------------------------------------------
  # Ports by interface
  # --------------------------------------------------------------------------
  if {$mode eq "shift"} {
    report_both shift_in  -from [get_ports {site*_dq[*] host_rxd[*] host_rx_valid}]
    report_both shift_out -to   [get_ports {site*_cle site*_ale site*_dq[*] host_txd[*] host_tx_valid}]
    return
  }
  report_both site_drive  -to   [get_ports {site*_cle site*_ale site*_dq[*]}]
  report_both site_return -from [get_ports {site*_dq[*]}]
  report_both host_in     -from [get_ports {host_rxd[*] host_rx_valid}]
  report_both host_out    -to   [get_ports {host_txd[*] host_tx_valid}]
  report_path reset max   -from [get_ports rst_n]

  # --------------------------------------------------------------------------
  # Allocation in one cycle
  # --------------------------------------------------------------------------
  # Queue heads and requests, through the allocator and the crossbar, into
  # the bank input registers, and the grants back into the queues. The bank
  # input registers then write their macro at the next edge.
  set ::register_cells [dict create]
  foreach cell [all_registers -cells] {
    dict set ::register_cells [get_full_name $cell] 1
  }
  set queues     [registers *u_merge_queue/*]
  # The crossbar's posted log read is no part of the allocation.
  set allocator {}
  foreach cell [registers *u_crossbar/*] {
    if {![regexp {/(index_q|pending_q|return_)} [get_full_name $cell]]} {
      lappend allocator $cell
    }
  }
  set bank_input [data_pins [registers *u_capture_bank.*_q*]]
  set banks      [get_cells -hierarchical *u_capture_bank.u_sram/u_macro]
  set grants     [get_nets -hierarchical u_core/queue_grant*]
  if {[llength $banks] != 4 || [llength $grants] != 4} {
    error "found [llength $banks] capture banks and [llength $grants] grant nets"
  }

  report_both queue_to_bank     -from $queues    -to $bank_input
  report_both allocator_to_bank -from $allocator -to $bank_input
  report_both grant_to_queue    -from [concat $queues $allocator] -through $grants -to [data_pins $queues]
  report_both allocator_state   -from [concat $queues $allocator] -to [data_pins $allocator]
  report_both bank_pins         -from [registers *u_capture_bank.*_q*] -to $banks

  # --------------------------------------------------------------------------
  # Halt to every engine
  # --------------------------------------------------------------------------
  # W or a drain fill into the capacity controller's halt register, that
  # register into each engine's own, and each engine's into its issue logic
  set halt    [registers *u_capacity/halt\$*]
  set engines [registers *u_engine/halt_q*]
  set logic   [data_pins [all_registers -cells]]
  report_both halt_cause -to [data_pins $halt]
  report_both halt_count -from $allocator -to [data_pins $halt]
  foreach engine $engines {
    regexp {g_site\[(\d+)\]} [get_full_name $engine] -> site
    report_both halt_engine_$site -from $halt -to [data_pins $engine]
    report_both halt_issue_$site  -from $engine -to $logic
  }
}

# ============================================================================
# Runs and table
# ============================================================================
if {[info exists ::env(CORNER)] && [info exists ::env(MODE)]} {
  if {[catch {measure $::env(MODE) $::env(CORNER) [dict get $modes $::env(MODE)]} message]} {
    puts "ROW\tfailed\t$message"
  }
  exit 0
}

if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  puts stderr "timing_paths: no database at [setting ODB {(ODB unset)}]"
  exit 1
}

set failed 0
puts [join {mode corner path check slack_ns paths failing startpoint endpoint} \t]
dict for {mode sdc} $modes {
  foreach corner $corners {
    set ::env(CORNER) $corner
    set ::env(MODE)   $mode
    catch {exec openroad -no_init -no_splash -exit $script 2>@1} output
    set found 0
    foreach line [split $output \n] {
      if {![string match "ROW\t*" $line]} continue
      set fields [lrange [split $line \t] 1 end]
      if {[lindex $fields 0] eq "failed"} {
        puts stderr "timing_paths: $mode $corner: [lindex $fields 1]"
        set failed 1
        continue
      }
      puts [join [concat $mode $corner $fields] \t]
      set found 1
    }
    if {!$found} {
      puts stderr "timing_paths: $mode $corner: session ended without a result"
      set failed 1
    }
  }
}
exit $failed
