# ============================================================================
# views.tcl    Hand-off views of the chip database
# ============================================================================

# Usage: ODB=<database> VIEWS=<folder> openroad -no_init -exit flow/views.tcl
# CORNER=<name> writes only that corner's Liberty model.

set script [file normalize [info script]]
set root   [file dirname [file dirname $script]]
set design blida_tpe
set odb    $::env(ODB)
set views  [file normalize $::env(VIEWS)]
set flow   [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set kit    $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# ============================================================================
# Corners
# ============================================================================
# Cells as the flow read them, and the pad and memory views of each corner.
# The kit's memories have their fast view at -55 C only. The platform's
# extraction rules are nominal, so the slow and fast SPEF carry its
# capacitance times 1.12 and 0.88, as sign-off's corners do.
set corners [dict create \
  slow_1p08V_125C {slow_1p08V_3p0V_125C slow_1p08V_125C 1.12} \
  typ_1p20V_25C   {typ_1p2V_3p3V_25C    typ_1p20V_25C   1} \
  fast_1p32V_m40C {fast_1p32V_3p6V_m40C fast_1p32V_m55C 0.88}]
set memories {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist \
              RM_IHPSG13_2P_1024x32_c2_bm_bist}

# ============================================================================
# Liberty groups
# ============================================================================
# Index of the line that closes the group opened at line first
proc group_end {lines first} {
  set depth 0
  for {set index $first} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      return $index
    }
  }
  error "unbalanced Liberty group at line [expr {$first + 1}]"
}

# Lines of the named tables in the timing group of one timing type, found
# between lines start and end
proc tables {lines start end type names} {
  set found {}
  for {set index $start} {$index < $end} {incr index} {
    if {![regexp {^\s*timing\(\)} [lindex $lines $index]]} continue
    set close [group_end $lines $index]
    set group [lrange $lines $index $close]
    if {[lsearch -regexp $group "timing_type\\s*:\\s*$type\\s*;"] >= 0} {
      for {set line 0} {$line < [llength $group]} {incr line} {
        set table [lindex [regexp -inline {^\s*(\w+)\(} [lindex $group $line]] 1]
        if {$table in $names} {
          set last [group_end $group $line]
          lappend found {*}[lrange $group $line $last]
          set line $last
        }
      }
    }
    set index $close
  }
  if {[llength $found] == 0} {
    error "no $type arc between lines [expr {$start + 1}] and [expr {$end + 1}]"
  }
  return $found
}

# First and last line of the group of one pin
proc pin_group {lines name} {
  set start [lsearch -exact $lines "    pin(\"$name\") \{"]
  if {$start < 0} {
    error "no pin $name in the model"
  }
  return [list $start [group_end $lines $start]]
}

# First and last line, related pin and type of each timing group of a pin
proc timing_groups {lines start end} {
  set found {}
  for {set index $start} {$index < $end} {incr index} {
    if {![regexp {^\s*timing\(\)} [lindex $lines $index]]} continue
    set close [group_end $lines $index]
    set related ""
    set type ""
    foreach line [lrange $lines $index $close] {
      regexp {related_pin\s*:\s*"([^"]+)"} $line -> related
      regexp {timing_type\s*:\s*(\w+)} $line -> type
    }
    lappend found [list $index $close $related $type]
    set index $close
  }
  return $found
}

# Values of one scalar table of a timing group
proc scalar_value {lines first last table} {
  for {set index $first} {$index < $last} {incr index} {
    if {[regexp "^\\s*$table\\(scalar\\)" [lindex $lines $index]]} {
      regexp {values\("([^"]+)"\)} [lindex $lines [expr {$index + 1}]] -> value
      return $value
    }
  }
  return ""
}

# Values of one load table of a timing group
proc table_values {lines first last table} {
  for {set index $first} {$index < $last} {incr index} {
    if {[regexp "^\\s*$table\\(" [lindex $lines $index]]} {
      regexp {values\("([^"]+)"\)} [lindex $lines [expr {$index + 2}]] -> values
      return [split [string map {" " ""} $values] ,]
    }
  }
  error "no $table table between lines [expr {$first + 1}] and [expr {$last + 1}]"
}

# Written values
# Checks and latest delays are rounded up to 10 fs and earliest delays down,
# with at least 5 fs to spare for a reader's single precision. Rounded to
# the nearest, a check read a budget 2 fs better than flat timing, which a
# report to 1 ps shows as a whole picosecond.
proc bound {value direction} {
  switch $direction {
    up      {set value [expr {ceil($value * 1e5 + 0.5) / 1e5}]}
    down    {set value [expr {floor($value * 1e5 - 0.5) / 1e5}]}
    nearest {}
    default {error "no rounding $direction"}
  }
  return [format %.5f $value]
}

proc number_list {values {direction nearest}} {
  set texts {}
  foreach value $values {
    lappend texts [bound $value $direction]
  }
  return [join $texts ,]
}

# Timing group of a setup or hold check with scalar values
proc check_group {related type values} {
  set group [list "      timing() \{" "        related_pin : \"$related\";" \
                  "        timing_type : $type;"]
  foreach edge {rise fall} {
    if {[dict exists $values $edge]} {
      lappend group "        ${edge}_constraint(scalar) \{" \
                    "          values(\"[bound [dict get $values $edge] up]\");" "        \}"
    }
  }
  lappend group "      \}"
  return $group
}

# Timing group of a clock-to-output arc over the loads of a template, its
# delays rounded in one direction
proc edge_group {related template loads arc when direction} {
  set group [list "      timing() \{" "        related_pin : \"$related\";" \
                  "        timing_type : rising_edge;"]
  if {$when ne ""} {
    lappend group "        when : \"$when\";"
  }
  set index "          index_1(\"[number_list $loads]\");"
  foreach {table key} {cell_rise rise cell_fall fall} {
    foreach {name part rounding} [list $table delay $direction \
                                    [string map {cell_ ""} $table]_transition slew nearest] {
      lappend group "        $name\($template\) \{" $index \
                    "          values(\"[number_list [dict get $arc $key $part] $rounding]\");" "        \}"
    }
  }
  lappend group "      \}"
  return $group
}

# ============================================================================
# Timing read from the flat chip
# ============================================================================
# Worst setup and hold value of one input against each clock, as the model
# states them: data delay less clock latency plus the check's margin, from
# the clock pin and data pin of the chip. A path-delay bound (rst_n) ignores
# clock latency, so its value carries none. Paths that end on a pin with no
# check (gates blocked by case analysis, antenna diodes) are returned under
# the clock name "".
proc port_checks {port} {
  set checks [dict create]
  foreach edge {rise fall} {
    foreach side {max min} {
      foreach path [find_timing_paths -${edge}_from $port -path_delay $side \
                      -group_path_count 100000 -endpoint_path_count 1] {
        if {[$path is_unconstrained]} continue
        set start [get_property [lindex [get_property $path points] 0] arrival]
        set data    [expr {[$path data_arrival_time] * 1e9 - $start}]
        set margin  [expr {[$path margin] * 1e9}]
        set latency [expr {[$path is_path_delay] ? 0.0 : [$path target_clk_delay] * 1e9}]
        set type [expr {$side eq "max" ? "setup" : "hold"}]
        if {$side eq "max"} {
          set value [expr {$data - $latency + $margin}]
        } else {
          set value [expr {$latency - $data + $margin}]
        }
        set clock [$path target_clk]
        if {$clock eq "NULL"} {
          set related ""
          set type ${type}_rising
        } else {
          set related [get_name $clock]
          set capture [[$path target_clk_edge] transition]
          set type ${type}_[expr {$capture in {^ rise} ? "rising" : "falling"}]
        }
        set key [list $related $type]
        if {![dict exists $checks $key $edge] || $value > [dict get $checks $key $edge]} {
          dict set checks $key $edge $value
        }
      }
    }
  }
  return $checks
}

# Latest and earliest clock-to-output arrival and slew of one output at
# each load, at the delays of the session. A bidirectional port takes its
# latest slew for both.
proc port_arrivals {port loads} {
  set arcs [dict create]
  set clocks {}
  set bidirectional [expr {[get_property [get_ports $port] direction] ni {input output}}]
  foreach load $loads {
    set_load $load [get_ports $port]
    foreach edge {rise fall} {
      foreach side {max min} {
        set slew [expr {$bidirectional ? "max" : $side}]
        set path [lindex [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side] 0]
        if {$path eq "" || [$path is_unconstrained]} {
          error "no $side $edge path to $port"
        }
        set clock [get_name [get_property $path startpoint_clock]]
        if {$clock ni $clocks} {
          lappend clocks $clock
        }
        foreach {part value} [list delay [expr {[$path data_arrival_time] * 1e9}] \
                                   slew  [get_property [get_ports $port] slew_${slew}_$edge]] {
          set list [expr {[dict exists $arcs $side $edge $part] ? [dict get $arcs $side $edge $part] : {}}]
          dict set arcs $side $edge $part [concat $list $value]
        }
      }
    }
  }
  if {[llength $clocks] != 1} {
    error "$port is launched by [llength $clocks] clocks ($clocks)"
  }
  dict set arcs clock [lindex $clocks 0]
  return $arcs
}

# Largest amount by which list later exceeds list earlier
proc excess {later earlier} {
  set worst -1e9
  foreach a $later b $earlier {
    set worst [expr {max($worst, $a - $b)}]
  }
  return $worst
}

# ============================================================================
# Liberty model of one corner
# ============================================================================
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
  lassign [dict get $corners $corner] pads memory_corner

  read_liberty $flow/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$corner.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
  foreach memory $memories {
    read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
  }
  read_db $odb

  # The model is written from the functional constraints, less any
  # set_driving_cell, which would fold the tester's driver into every input
  # arc. A generated clock on an output port makes the tool time that port
  # against itself, so the forwarded clocks are left out and their output
  # delays refer to their masters. The arcs written are the same for every
  # other port.
  set masters   [dict create]
  set forwarded [dict create]
  file mkdir $views/work
  set source [open $root/flow/sdc/blida_tpe_func.sdc]
  set copy   [open $views/work/blida_tpe_func_model.sdc w]
  foreach line [split [read $source] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*create_clock\s.*-name\s+(\S+).*\[get_ports\s+(\S+)\]} $line -> name port]} {
      dict set masters $port $name
    }
    if {[regexp {^\s*create_generated_clock\s+-name\s+(\S+)\s+-source\s+\[get_ports\s+(\S+)\].*\[get_ports\s+(\S+)\]} \
           $line -> name port target]} {
      dict set forwarded $target [dict get $masters $port]
      continue
    }
    dict for {target master} $forwarded {
      regsub -all -- "-clock $target\\M" $line "-clock $master" line
    }
    puts $copy $line
  }
  close $source
  close $copy

  set ::clock_tree_built 1
  read_sdc $views/work/blida_tpe_func_model.sdc
  read_spef $views/${design}_$corner.spef

  set model $views/${design}_$corner.lib
  write_timing_model -library_name ${design}_$corner -cell_name $design $model

  # What the tool wrote, and each value that this script puts in its place
  file copy -force $model $views/work/${design}_${corner}_tool.lib
  set report [open $views/work/${design}_${corner}_arcs.txt w]

  # The tool writes a forwarded clock as edge arcs from both edges of its
  # master, each with the other edge's delay folded in. A top that derives
  # the clock through the model takes the falling-edge arc, which read the
  # site drive setup 9.3 ns short at the slow corner. Each such pin gets one
  # positive unate arc instead, rising as the rising-edge arc and falling as
  # the falling-edge arc.
  set file  [open $model]
  set lines [split [read $file] \n]
  close $file
  dict for {target master} $forwarded {
    set start [lsearch -regexp $lines "^\\s*pin\\(\"$target\"\\)"]
    if {$start < 0} {
      error "the $corner model has no pin $target"
    }
    set end [group_end $lines $start]
    set arc [list "      timing() \{" "        related_pin : \"$master\";" \
                  "        timing_sense : positive_unate;" "        timing_type : combinational;"]
    lappend arc {*}[tables $lines $start $end rising_edge {cell_rise rise_transition}]
    lappend arc {*}[tables $lines $start $end falling_edge {cell_fall fall_transition}]
    lappend arc "      \}"
    set first [lsearch -regexp -start $start $lines {^\s*timing\(\)}]
    set last  $first
    for {set index $first} {$index < $end} {incr index} {
      if {[regexp {^\s*timing\(\)} [lindex $lines $index]]} {
        set last [group_end $lines $index]
      }
    }
    set lines [lreplace $lines $first $last {*}$arc]
  }

  # ==========================================================================
  # Input checks with derates
  # ==========================================================================
  # The tool writes each setup and hold value at nominal delay, and takes
  # the clock latency off also where the bound ignores it (rst_n). Every
  # check is written again from this session's timing, with the functional
  # derates on data and clock, and with the values of paths that end on no
  # check added to every clock of the pin. The DQ pins, which the tool
  # skips, get theirs the same way.
  set inputs {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^    pin\("([^"]+)"\) \{} [lindex $lines $index] -> name]} continue
    set close [group_end $lines $index]
    set group [lrange $lines $index $close]
    if {[lsearch -regexp $group {direction : (input|inout);}] >= 0 &&
        [lsearch -regexp $group {clock : true;}] < 0 &&
        [llength [get_ports -quiet $name]] == 1} {
      lappend inputs $name
    }
    set index $close
  }
  foreach name $inputs {
    set checks [port_checks [get_ports $name]]
    set free [dict create]
    dict for {key values} $checks {
      if {[lindex $key 0] ne ""} continue
      if {[lindex $key 1] eq "setup_rising"} {
        set free $values
      }
      dict unset checks $key
    }
    dict for {key values} $checks {
      if {[lindex $key 1] eq "setup_rising"} {
        dict for {edge value} $free {
          if {![dict exists $values $edge] || $value > [dict get $values $edge]} {
            dict set checks $key $edge $value
          }
        }
      }
    }
    if {[dict size $checks] == 0 && [dict size $free] > 0} {
      error "$name has paths that end on no check and no clocked path"
    }

    lassign [pin_group $lines $name] start end
    foreach timing [lreverse [timing_groups $lines $start $end]] {
      lassign $timing first last related type
      if {![regexp {^(setup|hold)_} $type]} continue
      set key [list $related $type]
      if {![dict exists $checks $key]} {
        error "$name: the tool wrote $type to $related, which this session does not find"
      }
      foreach edge {rise fall} {
        set tool [scalar_value $lines $first $last ${edge}_constraint]
        if {$tool ne "" && [dict exists $checks $key $edge]} {
          puts $report [format "%-13s %-8s %-12s %s tool %9.5f derated %9.5f" $name \
                  $related $type $edge $tool [dict get $checks $key $edge]]
        }
      }
      set lines [lreplace $lines $first $last]
      incr end [expr {$first - $last - 1}]
    }
    set added {}
    dict for {key values} [lsort -stride 2 -index 0 $checks] {
      lappend added {*}[check_group {*}$key $values]
    }
    set lines [linsert $lines $end {*}$added]
  }

  # ==========================================================================
  # Clock-to-output arcs
  # ==========================================================================
  # Output arcs stay nominal, because a top derates them as it does every
  # cell delay. The tool writes one arc per output, which serves for both
  # setup and hold, and none on the DQ pins. Each output gets its latest and
  # its earliest arrival at nominal delay from this session. The latest
  # replaces the tool's arc, which is rounded to the nearest 10 fs and can
  # read early, and keeps its transitions.
  #
  # A reader keeps only the first of two arcs with the same pins and type,
  # and disables an arc without a condition beside one whose condition
  # holds. Both arcs therefore carry a condition that holds in functional
  # mode, test_mode low for the latest and also scan_en low for the earliest.
  set latest_when   "!test_mode"
  set earliest_when "!test_mode & !scan_en"
  unset_timing_derate
  set template_line [lsearch -regexp $lines {^\s*lu_table_template\(template_1\)}]
  regexp {index_1\("([^"]+)"\)} [join [lrange $lines $template_line [expr {$template_line + 3}]]] -> text
  set loads [split [string map {" " ""} $text] ,]

  set outputs {}
  for {set index 0} {$index < [llength $lines]} {incr index} {
    if {![regexp {^    pin\("([^"]+)"\) \{} [lindex $lines $index] -> name]} continue
    set close [group_end $lines $index]
    set group [lrange $lines $index $close]
    if {[lsearch -regexp $group {timing_type : rising_edge;}] >= 0 ||
        [string match site*_dq* $name]} {
      lappend outputs $name
    }
    set index $close
  }

  # The DQ pads' own tables run from 1 to 10 pF, so their arcs are read at
  # those board loads. The index adds the pin's own capacitance, which the
  # model states and a top adds to the board load.
  set dq_loads {1 2 3 4 7 10}
  set dq_capacitance ""
  foreach name [lsearch -all -inline $outputs site*_dq*] {
    lassign [pin_group $lines $name] start end
    regexp {capacitance : ([0-9.]+);} [join [lrange $lines $start $end]] -> capacitance
    if {$dq_capacitance ne "" && $capacitance != $dq_capacitance} {
      error "the DQ pins differ in capacitance ($capacitance, $dq_capacitance)"
    }
    set dq_capacitance $capacitance
  }
  set dq_index {}
  foreach load $dq_loads {
    lappend dq_index [expr {$load + $dq_capacitance}]
  }
  set template_end [group_end $lines $template_line]
  set lines [linsert $lines [expr {$template_end + 1}] "  lu_table_template(template_dq) \{" \
               "    variable_1 : total_output_net_capacitance;" \
               "    index_1(\"[number_list $dq_index]\");" "  \}"]

  # The DQ ports' input transition would stand in for their slew as outputs.
  set_input_transition 0.0 [get_ports site*_dq*]

  foreach name $outputs {
    lassign [pin_group $lines $name] start end
    set timings [timing_groups $lines $start $end]
    set edges [lsearch -all -inline -index 3 $timings rising_edge]
    if {[llength $edges] > 1} {
      error "$name has [llength $edges] rising-edge arcs"
    }
    if {[llength $edges] == 0} {
      set arcs [port_arrivals $name $dq_loads]
      set template template_dq
      set index $dq_index
    } else {
      set arcs [port_arrivals $name $loads]
      set template template_1
      set index $loads
    }
    set clock    [dict get $arcs clock]
    set latest   [dict get $arcs max]
    set earliest [dict get $arcs min]

    if {[llength $edges] == 1} {
      lassign [lindex $edges 0] first last related
      if {$related ne $clock} {
        error "$name: the tool's arc refers to $related, the paths to $clock"
      }
      foreach {table edge} {cell_rise rise cell_fall fall} {
        set tool  [table_values $lines $first $last $table]
        set late  [excess [dict get $latest $edge delay] $tool]
        set early [excess $tool [dict get $earliest $edge delay]]
        puts $report [format "%-13s %-8s %s tool %+.5f from latest, %+.5f from earliest" \
                $name $clock $edge [expr {-$late}] $early]
        dict set latest $edge slew [table_values $lines $first $last ${edge}_transition]
      }
      set lines [lreplace $lines $first $last]
      incr end [expr {$first - $last - 1}]
    }
    set added [edge_group $clock $template $index $latest $latest_when up]
    lappend added {*}[edge_group $clock $template $index $earliest $earliest_when down]
    set lines [linsert $lines $end {*}$added]
  }
  close $report
  set file [open $model w]
  puts -nonewline $file [join $lines \n]
  close $file
  exit 0
}

# ============================================================================
# Abstract and netlists
# ============================================================================
read_db $odb
file mkdir $views/work

write_abstract_lef -bloat_occupied_layers $views/$design.lef

# Fillers, pad-ring corners and supply pads have no signal pin. They stay
# only in the netlist with supplies, which layout versus schematic reads.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach terminal [$master getMTerms] {
      if {[$terminal getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_pg.v

# ============================================================================
# Parasitics
# ============================================================================
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $flow/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views/work/${design}_nominal.spef

dict for {corner setting} $corners {
  set scale [lindex $setting 2]
  set nominal [open $views/work/${design}_nominal.spef]
  set spef    [open $views/${design}_$corner.spef w]
  while {[gets $nominal line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
      puts $spef "*C_UNIT [expr {$unit * $scale}] $name"
      break
    }
    puts $spef $line
  }
  fcopy $nominal $spef
  close $nominal
  close $spef
}

# ============================================================================
# Liberty models
# ============================================================================
# One session a corner, because a session with several corners gives the
# fast model the slow corner's clock-to-output times.
dict for {corner setting} $corners {
  set ::env(CORNER) $corner
  file delete $views/${design}_$corner.lib
  if {[catch {exec openroad -no_init -no_splash -exit $script >@stdout 2>@stderr} message]} {
    puts "views: the $corner model failed: $message"
    exit 1
  }
  if {![file exists $views/${design}_$corner.lib]} {
    puts "views: no $corner model written"
    exit 1
  }
}
