# ============================================================================
# views.tcl    Hand-off views of the final chip database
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
