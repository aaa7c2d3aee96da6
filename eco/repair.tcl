# ============================================================================
# repair.tcl    Release 1.1 repair on the extraction, by added cells
# ============================================================================

# Usage: ECO_INPUT=<patched database> ECO_OUTPUT=<database> ECO_WORK=<folder>
#        SYNTH=<1.1 netlist> SETUP_TARGET=<ns> HOLD_TARGET=<ns>
#        tclsh eco/repair.tcl
# Optional: THREADS (4). The targets are release 1.0's worst slacks.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# ============================================================================
# Session: delay cells at the pins short of the hold target
# ============================================================================
# Every start cell keeps its place and size. A delay cell sized to the
# shortfall goes in front of each short pin, in place of fill beside it.
if {[setting ECO_STEP ""] eq "hold"} {
  set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set platform [setting FLOW_HOME /opt/orfs/flow]/platforms/ihp-sg13g2
  read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
  foreach memory [glob $kit/sg13g2_sram/lib/RM_IHPSG13_*_fast_1p32V_m55C.lib] {
    read_liberty $memory
  }
  read_db $::env(ODB)
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set work  $::env(ECO_WORK)
  set ::clock_tree_built 1
  read_sdc $root/flow/sdc/blida_tpe_func.sdc
  read_spef $::env(SPEF_FAST)
  source $root/eco/eco_cells.tcl
  source $root/flow/fastroute.tcl
  global_route -start_incremental

  set file [open $::env(HOLD_PINS) r]
  set lines [split [read $file] \n]
  close $file
  set index 0
  set nets {}
  foreach line $lines {
    if {[llength $line] != 2} continue
    lassign $line name deficit
    set pin [get_pins $name]
    set cell [expr {$deficit <= 0.08 ? "sg13g2_dlygate4sd1_1" :
                    $deficit <= 0.16 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd3_1"}]
    incr index
    set net [get_nets -of_objects $pin]
    lappend nets [sta::sta_to_db_net $net]
    set load [sta::sta_to_db_pin $pin]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pin \
      -buffer_name eco_hold_$index -net_name eco_hold_$index

    # The command may add a number to the names, so the cell is found as
    # the new driver of the pin
    set inst ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set inst [$iterm getInst]
      }
    }
    if {$inst eq "" || [[$inst getMaster] getName] ne $cell} {
      utl::error FLW 931 "No delay cell in front of $name"
    }
    set box [$inst getBBox]
    place_near $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getSigType] {
        POWER  { $iterm connect [$block findNet VDD] }
        GROUND { $iterm connect [$block findNet VSS] }
        default {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
          }
        }
      }
    }
  }
  utl::info FLW 930 "Delay cells at $index pins"
  route_changed $nets $work
  write_db $::env(ECO_REPAIRED)
  exit 0
}

# ============================================================================
# Stage
# ============================================================================
set input   [file normalize $::env(ECO_INPUT)]
set output  [file normalize $::env(ECO_OUTPUT)]
set work    [file normalize $::env(ECO_WORK)]
set synth   [file normalize $::env(SYNTH)]
set threads [setting THREADS 4]
set setup_target [format %.3f $::env(SETUP_TARGET)]
set hold_target  $::env(HOLD_TARGET)
file mkdir $work

# Sign-off's own extraction of a database, through a folder of links laid
# out as the ECO configuration reads it
proc signoff_parasitics {odb tag} {
  set folder [file join $::work $tag]
  file delete -force $folder
  file mkdir $folder
  file link -symbolic [file join $folder 6_final.odb] $odb
  file link -symbolic [file join $folder 1_2_yosys.v] $::synth
  set out [file join $::work ${tag}_signoff]
  catch {exec sh -c "cd $::root && signoff run signoff/blida_tpe_eco.toml --only parasitics \
           --out $out -D results=$folder" >& [file join $::work ${tag}_parasitics.log]}
  set spefs {}
  foreach {corner name} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    set spef [file join $out parasitics $name.spef]
    if {![file exists $spef]} {
      puts "repair: no $name extraction, see $::work/${tag}_parasitics.log"
      exit 1
    }
    dict set spefs $corner $spef
  }
  return $spefs
}

# The 1.0 repair stage's measuring sessions, four at a time, one thread each
proc figures {odb tag} {
  set spefs [signoff_parasitics $odb $tag]
  set jobs {}
  foreach mode {func shift capture} {
    foreach corner {slow fast} {
      lappend jobs [list $mode $corner]
    }
  }
  set rows {}
  while {[llength $jobs]} {
    set running {}
    foreach job [lrange $jobs 0 3] {
      lassign $job mode corner
      set command [list env ECO_STEP=measure ODB=$odb MODE=$mode CORNER=$corner \
                     SPEF=[dict get $spefs $corner] \
                     HOLD_LIST=[file join $::work ${tag}_hold_${mode}_$corner.txt] \
                     openroad -no_init -no_splash -exit -threads 1 $::root/flow/eco_repair.tcl]
      lappend running [list $mode $corner [open "|$command 2>@1" r]]
    }
    set jobs [lrange $jobs 4 end]
    foreach job $running {
      lassign $job mode corner channel
      set text [read $channel]
      catch {close $channel}
      set log [open [file join $::work ${tag}_${mode}_$corner.log] w]
      puts -nonewline $log $text
      close $log
      set found 0
      foreach line [split $text \n] {
        if {[string match "ROW\t*" $line]} {
          lappend rows [lrange [split $line \t] 1 end]
          set found 1
        }
      }
      if {!$found} {
        puts "repair: no figures from the $mode $corner session, see $::work/${tag}_${mode}_$corner.log"
        exit 1
      }
    }
  }
  return [list $rows $spefs]
}

# Setup and electrical misses against the targets, and the pins short of
# the hold target
proc judge {rows tag} {
  set misses {}
  foreach row $rows {
    lassign $row mode corner check value second
    if {$check eq "error"} {
      lappend misses "$mode $corner: $value"
    } elseif {$check eq "setup" && $value < $::setup_target} {
      lappend misses "$mode $corner setup $value ns under $::setup_target ns"
    } elseif {$check eq "electrical" && ($value > 0 || $second > 0)} {
      lappend misses "$mode $corner: $value slew and $second capacitance misses"
    }
  }
  set short [dict create]
  foreach list [glob -nocomplain [file join $::work ${tag}_hold_*.txt]] {
    set file [open $list r]
    foreach line [split [read $file] \n] {
      if {[llength $line] != 2} continue
      lassign $line pin slack
      # The sessions print slack to the picosecond
      if {$slack < $::hold_target - 0.001} {
        set deficit [expr {$::hold_target + 0.02 - $slack}]
        if {![dict exists $short $pin] || [dict get $short $pin] < $deficit} {
          dict set short $pin $deficit
        }
      }
    }
    close $file
  }
  return [list $misses $short]
}

proc table {rows} {
  foreach row $rows {
    lassign $row mode corner check value second count endpoint
    if {$check in {setup hold}} {
      puts [format "  %-8s %-5s %-6s %8s ns  %s" $mode $corner $check $value $endpoint]
    } elseif {$check eq "electrical"} {
      puts [format "  %-8s %-5s slew and capacitance misses %s and %s" $mode $corner $value $second]
    }
  }
}

# --------------------------------------------------------------------------
# Before
# --------------------------------------------------------------------------
lassign [figures $input before] rows spefs
puts "repair: patched chip on sign-off's extraction"
table $rows
lassign [judge $rows before] misses short
if {[llength $misses]} {
  puts "repair: added cells cannot mend these: [join $misses {; }]"
  exit 1
}

# --------------------------------------------------------------------------
# Hold
# --------------------------------------------------------------------------
if {[dict size $short] == 0} {
  puts "repair: no pin short of the hold target of $hold_target ns, no cell added"
  file copy -force $input $output
  exit 0
}
set pins [file join $work hold_pins.txt]
set file [open $pins w]
dict for {pin deficit} $short {
  puts $file "$pin $deficit"
}
close $file
set repaired [file join $work repaired.odb]
file delete -force $repaired
catch {exec env ECO_STEP=hold ODB=$input ECO_REPAIRED=$repaired ECO_WORK=$work \
         SPEF_FAST=[dict get $spefs fast] HOLD_PINS=$pins \
         openroad -no_init -no_splash -exit -threads $threads $script >& [file join $work hold.log]}
if {![file exists $repaired]} {
  puts "repair: the hold session wrote no database, see $work/hold.log"
  exit 1
}

# --------------------------------------------------------------------------
# After
# --------------------------------------------------------------------------
lassign [figures $repaired after] rows spefs
puts "repair: after [dict size $short] delay cells"
table $rows
lassign [judge $rows after] misses short
if {[llength $misses] || [dict size $short]} {
  puts "repair: still short after the repair: [join $misses {; }] [dict keys $short]"
  exit 1
}
file copy -force $repaired $output
