# ============================================================================
# views_check.tcl    Port budgets of the hand-off views against flat timing
# ============================================================================

# Usage: VIEWS=<folder of make views> CORNER=<corner> KIND=model \
#          openroad -no_init -exit scripts/views_check.tcl
#        VIEWS=<folder of make views> CORNER=<corner> KIND=flat \
#          sta -no_init -exit scripts/views_check.tcl
#        VIEWS=<folder of make views> KIND=compare \
#          sta -no_init -exit scripts/views_check.tcl
# KIND=flat times the view netlist with its SPEF and the cells' Liberty;
# KIND=model reads the technology LEF, the chip's LEF abstract and its
# Liberty model under a board netlist that brings every port of the model
# out under its own name, the DQ pins as bidirectional ports. Both read the
# functional constraints of the views and print the worst setup (max) and
# hold (min) slack of each port budget as BUDGET lines, the worst slack
# through each of its ports as PORT lines, and as COVER lines how many of
# its ports have a timed path. A budget with no path prints "none".
# KIND=compare reads the check_flat and check_model logs of every corner in
# CORNERS (default the three of the views), prints each budget flat against
# model, and fails where the model reads a budget or one of its ports more
# than 1 ps better than flat timing, times fewer of its ports, or has none.

# ============================================================================
# Flat against model
# ============================================================================
# BUDGET, PORT and COVER figures of one log, keyed by budget and side
proc read_figures {file} {
  if {![file exists $file]} {
    puts "views_check: missing $file"
    exit 1
  }
  set figures [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {^BUDGET\s+(\S+)\s+(max|min)\s+(\S+)} $line -> budget side slack]} {
      dict set figures $budget $side slack $slack
    }
    if {[regexp {^COVER\s+(\S+)\s+(max|min)\s+(\d+) of (\d+)} $line -> budget side timed total]} {
      dict set figures $budget $side cover $timed
    }
    if {[regexp {^PORT\s+(\S+)\s+(max|min)\s+(\S+)\s+(\S+)} $line -> budget side port slack]} {
      dict set figures $budget $side ports $port $slack
    }
  }
  close $channel
  if {[dict size $figures] == 0} {
    puts "views_check: no figures in $file"
    exit 1
  }
  return $figures
}

if {[info exists ::env(KIND)] && $::env(KIND) eq "compare"} {
  if {![info exists ::env(VIEWS)]} {
    puts "views_check: VIEWS is not set"
    exit 1
  }
  set views [file normalize $::env(VIEWS)]
  set compared_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) :
                              "slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"}]
  set faults 0
  puts [format "%-15s %-13s %-4s %9s %9s %9s  %s" corner budget side flat model difference verdict]
  foreach corner $compared_corners {
    set flat  [read_figures $views/check_flat_$corner.log]
    set model [read_figures $views/check_model_$corner.log]
    dict for {budget sides} $flat {
      dict for {side figure} $sides {
        set flat_slack [dict get $figure slack]
        set model_slack none
        if {[dict exists $model $budget $side slack]} {
          set model_slack [dict get $model $budget $side slack]
        }
        set flat_cover  [expr {[dict exists $figure cover] ? [dict get $figure cover] : 0}]
        set model_cover [expr {[dict exists $model $budget $side cover] ?
                               [dict get $model $budget $side cover] : 0}]
        set difference ""
        if {$flat_slack eq "none" && $model_slack eq "none"} {
          set verdict "no path"
        } elseif {$model_slack eq "none"} {
          set verdict "FAIL no model path"
        } elseif {$flat_slack eq "none"} {
          set verdict "FAIL no flat path"
        } else {
          set difference [format %+.3f [expr {$model_slack - $flat_slack}]]
          set optimistic {}
          if {[dict exists $figure ports]} {
            dict for {port slack} [dict get $figure ports] {
              if {![dict exists $model $budget $side ports $port]} continue
              if {[dict get $model $budget $side ports $port] - $slack > 0.001} {
                lappend optimistic $port
              }
            }
          }
          if {$difference > 0.001} {
            set verdict "FAIL optimistic"
          } elseif {[llength $optimistic] > 0} {
            set verdict "FAIL optimistic at [join $optimistic {, }]"
          } elseif {$model_cover < $flat_cover} {
            set verdict "FAIL $model_cover of $flat_cover ports"
          } else {
            set verdict "pass, $model_cover ports"
          }
        }
        if {[string match FAIL* $verdict]} {
          incr faults
        }
        puts [format "%-15s %-13s %-4s %9s %9s %9s  %s" $corner $budget $side $flat_slack \
                $model_slack $difference $verdict]
      }
    }
  }
  if {$faults > 0} {
    puts "views_check: $faults budgets fail"
    exit 1
  }
  puts "views_check: no budget reads better from the model than from flat timing"
  exit 0
}

# ============================================================================
# One corner
# ============================================================================
foreach name {VIEWS CORNER KIND} {
  if {![info exists ::env($name)]} {
    puts "views_check: $name is not set"
    exit 1
  }
}
set views  [file normalize $::env(VIEWS)]
set corner $::env(CORNER)
set kind   $::env(KIND)
set flow   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views_corners [dict create \
  slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C} \
  fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
if {![dict exists $views_corners $corner]} {
  puts "views_check: no corner $corner"
  exit 1
}
lassign [dict get $views_corners $corner] pads memories

proc need {file} {
  if {![file exists $file]} {
    puts "views_check: missing $file"
    exit 1
  }
  return $file
}

switch $kind {
  flat {
    read_liberty [need $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib]
    read_liberty [need $kit/sg13g2_io/lib/sg13g2_io_$pads.lib]
    foreach memory {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
                    RM_IHPSG13_2P_1024x32_c2_bm_bist} {
      read_liberty [need $kit/sg13g2_sram/lib/${memory}_$memories.lib]
    }
    read_verilog [need $views/blida_tpe.v]
    link_design blida_tpe
    set prefix ""
  }
  model {
    read_lef [need $flow/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
    read_lef [need $views/blida_tpe.lef]
    read_liberty [need $views/blida_tpe_$corner.lib]
    # Board netlist: every signal pin of the abstract brought out under its
    # own name, buses as buses
    set master [[ord::get_db] findMaster blida_tpe]
    if {$master eq "NULL"} {
      puts "views_check: the abstract holds no blida_tpe"
      exit 1
    }
    set buses [dict create]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
      set name [$mterm getName]
      set direction [string tolower [$mterm getIoType]]
      if {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index]} {
        dict lappend buses $base $index
        dict set directions $base $direction
      } else {
        dict set buses $name {}
        dict set directions $name $direction
      }
    }
    set ports {}
    set pins {}
    dict for {name indices} $buses {
      set range ""
      if {[llength $indices] > 0} {
        set sorted [lsort -integer $indices]
        set range "\[[lindex $sorted end]:[lindex $sorted 0]\] "
      }
      lappend ports "  [dict get $directions $name] $range$name"
      lappend pins "    .$name\($name\)"
    }
    set board [file join $views check_board.v]
    set file [open $board w]
    puts $file "// Generated by scripts/views_check.tcl: board netlist around the model"
    puts $file "module board (\n[join $ports ",\n"]\n);"
    puts $file "  blida_tpe u_chip (\n[join $pins ",\n"]\n  );\nendmodule"
    close $file
    read_verilog $board
    link_design board
    set prefix "u_chip/"
  }
  default {
    puts "views_check: KIND is flat or model"
    exit 1
  }
}

set ::clock_tree_built 1
read_sdc [need $views/blida_tpe_func.sdc]
if {$kind eq "flat"} {
  read_spef [need $views/blida_tpe_$corner.spef]
}

proc worst {side args} {
  set paths [find_timing_paths -path_delay $side {*}$args -group_path_count 1 \
               -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return "none"
  }
  set path [lindex $paths 0]
  return [format "%.3f %s %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
}

# Worst slack through each port of a budget, named as the board ports are,
# which carry the same names flat and around the model
proc port_slacks {side selector} {
  lassign $selector direction ports
  set slacks {}
  foreach port $ports {
    set paths [find_timing_paths -path_delay $side $direction $port -group_path_count 1 \
                 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] > 0 && ![[lindex $paths 0] is_unconstrained]} {
      lappend slacks [get_full_name $port] [get_property [lindex $paths 0] slack]
    }
  }
  return $slacks
}

set budgets [list \
  drive_cle_ale [list -to [get_ports {site*_cle site*_ale}]] \
  drive_dq      [list -to [get_ports -quiet {site*_dq[*]}]] \
  return_dq     [list -from [get_ports -quiet {site*_dq[*]}]] \
  host_in       [list -from [get_ports {host_rxd[*] host_rx_valid}]] \
  host_out      [list -to [get_ports {host_txd[*] host_tx_valid}]] \
  reset         [list -from [get_ports rst_n]]]
puts [format "WORST %s %s setup %.3f hold %.3f" $kind $corner [worst_slack -max] [worst_slack -min]]
foreach {name selector} $budgets {
  foreach side {max min} {
    if {[llength [lindex $selector 1]] == 0} {
      puts [format "BUDGET %-13s %s none" $name $side]
      continue
    }
    puts [format "BUDGET %-13s %s %s" $name $side [worst $side {*}$selector]]
    set slacks [port_slacks $side $selector]
    foreach {port slack} $slacks {
      puts [format "PORT   %-13s %s %-13s %.3f" $name $side $port $slack]
    }
    puts [format "COVER  %-13s %s %d of %d" $name $side [expr {[llength $slacks] / 2}] \
            [llength [lindex $selector 1]]]
  }
}
