# ============================================================================
# endpoint_slacks.tcl    Worst setup and hold slack of every endpoint
# ============================================================================
# Usage: ODB=<database> SPEF_DIR=<folder> MODE=func|shift CORNER=<corner>
#        OUT=<file> openroad -no_init -exit scripts/endpoint_slacks.tcl
# SPEF_DIR holds sign-off's CORNER.spef. Optional: FUNC_SDC, SHIFT_SDC.

set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc measure {root} {
  foreach name {ODB SPEF_DIR MODE CORNER OUT} {
    if {[setting $name ""] eq ""} {
      error "$name is not set"
    }
  }
  set mode   $::env(MODE)
  set corner $::env(CORNER)
  set modes [dict create \
    func  [setting FUNC_SDC  $root/flow/sdc/blida_tpe_func.sdc] \
    shift [setting SHIFT_SDC $root/flow/sdc/blida_tpe_shift.sdc]]
  set views [dict create \
    slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C} \
    typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C} \
    fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
  if {![dict exists $modes $mode] || ![dict exists $views $corner]} {
    error "no mode $mode or no corner $corner"
  }
  set sdc  [dict get $modes $mode]
  set spef [file join $::env(SPEF_DIR) $corner.spef]
  foreach file [list $::env(ODB) $sdc $spef] {
    if {![file exists $file]} {
      error "no file $file"
    }
  }

  # --------------------------------------------------------------------------
  # Views and parasitics
  # --------------------------------------------------------------------------
  set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  lassign [dict get $views $corner] pads memories
  read_liberty [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach lib [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_$memories.lib] {
    read_liberty $lib
  }
  read_db $::env(ODB)

  set ::clock_tree_built 1
  read_sdc $sdc
  set_operating_conditions -analysis_type on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1

  # A net name that the database lacks only warns and leaves that net
  # without its wire, so any warning on the parasitics fails the listing.
  sta::redirect_string_begin
  set failed [catch {read_spef $spef} message]
  set warnings [regexp -all -line -inline {^\[(?:WARNING|ERROR).*$} [sta::redirect_string_end]]
  if {$failed} {
    error "cannot read $spef: $message"
  }
  if {[llength $warnings] > 0} {
    error "[llength $warnings] warnings on $spef, the first: [lindex $warnings 0]"
  }

  # --------------------------------------------------------------------------
  # Worst path to each endpoint
  # --------------------------------------------------------------------------
  # An endpoint captured by more than one clock ends a path in each group,
  # so the worst of them is kept.
  set slacks [dict create]
  set checks [dict create]
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 \
                    -endpoint_path_count 1] {
      set key   [list [get_full_name [get_property $path endpoint]] $side]
      set slack [get_property $path slack]
      if {![dict exists $slacks $key] || $slack < [dict get $slacks $key]} {
        dict set slacks $key $slack
        dict set checks $key [$path check_role]
      }
    }
  }
  set names [lsort -unique [lmap key [dict keys $slacks] {lindex $key 0}]]
  if {[llength $names] == 0} {
    error "no timed endpoint"
  }

  # --------------------------------------------------------------------------
  # Listing
  # --------------------------------------------------------------------------
  set lines [list \
    "mode\t$mode" \
    "corner\t$corner" \
    "database\t[file normalize $::env(ODB)]" \
    "parasitics\t[file normalize $spef]" \
    "columns\tendpoint\tsetup_ns\thold_ns\tsetup_check\thold_check"]
  foreach name $names {
    set fields [list endpoint $name]
    set found {- - - -}
    foreach side {max min} column {0 1} {
      set key [list $name $side]
      if {[dict exists $slacks $key]} {
        lset found $column [format %.6f [dict get $slacks $key]]
        lset found [expr {$column + 2}] [dict get $checks $key]
      }
    }
    lappend fields {*}$found
    lappend lines [join $fields \t]
  }
  lappend lines "worst\tsetup\t[format %.6f [worst_slack -max]]"
  lappend lines "worst\thold\t[format %.6f [worst_slack -min]]"
  lappend lines "end\t[llength $names]"

  file mkdir [file dirname $::env(OUT)]
  set stream [open $::env(OUT).part w]
  puts $stream [join $lines \n]
  close $stream
  file rename -force $::env(OUT).part $::env(OUT)
  puts "endpoint_slacks: $mode $corner, [llength $names] endpoints in $::env(OUT)"
}

if {[catch {measure $root} message]} {
  puts stderr "endpoint_slacks: $message"
  exit 1
}
