# ============================================================================
# place_repair.tcl    Setup repair between global and detailed placement
# ============================================================================

# Sourced after the stock electrical repair of the placed netlist. Hold
# waits for the clock tree, so only setup is repaired here, and the detailed
# placement step that follows legalizes the new and resized cells and the
# moved constant drivers.

# ============================================================================
# Constant memory inputs
# ============================================================================
# The memories' BIST inputs and some drain FIFO data bits are constant, fed
# by tie cells or by a multiplexer whose data inputs are both tied. Placed
# with their module's logic, such a cell stood up to 1.3 mm from its pin and
# drove the whole wire, which no repair buffers since the net is constant.
# Each one is moved onto its pin, with the ties that feed it, and the
# detailed placer legalizes it at the macro's edge. Every tie with more than
# one load is first split into one tie for each load.
set tielo_pin [get_lib_pins */sg13g2_tielo/L_LO]
set tiehi_pin [get_lib_pins */sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 2 [lindex $tielo_pin 0]
repair_tie_fanout -separation 2 [lindex $tiehi_pin 0]

set block [ord::get_db_block]

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set moved 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  foreach pin [$macro getITerms] {
    if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    set net [$pin getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver isFixed]} {
      continue
    }

    # A cell qualifies when every input is tied, or when it is a
    # multiplexer whose two data inputs are tied. A cell with a free data
    # input is left alone, since moving it only moves the long wire to its
    # input.
    set ties {}
    set free {}
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_tie* $master]} {
      foreach input [$driver getITerms] {
        if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
          continue
        }
        set tie [tie_driven [$input getNet]]
        if {$tie eq "" || [llength [[$input getNet] getITerms]] != 2} {
          lappend free [[$input getMTerm] getName]
        } else {
          lappend ties $tie
        }
      }
      if {[llength $ties] == 0 ||
          !([llength $free] == 0 || ([string match sg13g2_mux2* $master] && $free eq "S"))} {
        continue
      }
    }

    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach inst [concat [list $driver] $ties] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    incr moved
  }
}
utl::info FLW 990 "Moved $moved constant drivers of memory pins onto their pins"

# ============================================================================
# Repair
# ============================================================================
# The moves lengthen the select nets of the moved multiplexers, so the
# electrical repair runs again ahead of setup repair.
global_connect

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -match_cell_footprint
repair_timing -setup -verbose

# Repair buffers come without supplies.
global_connect

report_worst_slack -max -digits 3
report_tns -max -digits 3
