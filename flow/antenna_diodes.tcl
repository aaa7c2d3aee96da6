# ============================================================================
# antenna_diodes.tcl    Diodes at the memories' pins, ahead of global routing
# ============================================================================

# The router's antenna check reads a memory's pins from its LEF, and not the
# metal and gates inside the memory, which the GDS holds: up to 41% of the
# antenna limit on an SRAM input is the memory's own wire. A net into a
# memory can then pass check_antennas and still break the rule in the
# layout, and a later route moves the fault to another net. So every memory
# input gets a diode of its own beside its pin, and every gate that a memory
# output drives gets one beside it, before the router's first pass; the
# repair of the routed chip keeps them.
#
# A memory input fed by a tie cell is left without one: place_repair.tcl
# has put the tie on the pin, so the tie's own diffusion joins the net on
# Metal1, and the net stays constant. Pads are not taken: the kit's antenna
# deck reads their gates in the GDS, and their nets are judged there.
#
# The diodes are legalized by the detailed placer, which moves them out of
# the memory to the nearest free site on the pin's side; global_connect
# then gives them their supplies.

# The flow sources this file inside a procedure, so the variables that the
# procedures below share live in the global namespace.
set block  [ord::get_db_block]
set db     [ord::get_db]
set ::diode_master [$db findMaster sg13g2_antennanp]
set diode_master $::diode_master
if {$diode_master eq "NULL"} {
  utl::error FLW 961 "No sg13g2_antennanp master"
}
set diode_pin [$diode_master findMTerm A]
if {$diode_pin eq "NULL"} {
  utl::error FLW 962 "sg13g2_antennanp has no pin A"
}

proc net_driven_by_tie {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A diode on the net, at the given place (dbu); the detailed placer moves
# it to a legal site.
set ::diode_count 0
proc add_diode {net x y} {
  set name "macro_diode_$::diode_count"
  incr ::diode_count
  set inst [odb::dbInst_create [ord::get_db_block] $::diode_master $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "Could not create $name"
  }
  [$inst findITerm A] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# ----------------------------------------------------------------------------
# Memory inputs and the gates that memory outputs drive
# ----------------------------------------------------------------------------
set inputs   0
set tied     0
set gates    0
set seen_gates [dict create]
set diode_width  [$diode_master getWidth]
set diode_height [$diode_master getHeight]

foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set mbox [$macro getBBox]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$pin getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]

    if {[$pin isInputSignal]} {
      if {[net_driven_by_tie $net]} {
        incr tied
        continue
      }
      # Just outside the memory edge nearest the pin
      set to_bottom [expr {$py - [$mbox yMin]}]
      set to_top    [expr {[$mbox yMax] - $py}]
      set to_left   [expr {$px - [$mbox xMin]}]
      set to_right  [expr {[$mbox xMax] - $px}]
      set nearest [lindex [lsort -integer -index 1 [list \
        [list bottom $to_bottom] [list top $to_top] [list left $to_left] [list right $to_right]]] 0 0]
      switch $nearest {
        bottom { set x [expr {$px - $diode_width / 2}]; set y [expr {[$mbox yMin] - $diode_height}] }
        top    { set x [expr {$px - $diode_width / 2}]; set y [$mbox yMax] }
        left   { set x [expr {[$mbox xMin] - $diode_width}]; set y [expr {$py - $diode_height / 2}] }
        right  { set x [$mbox xMax]; set y [expr {$py - $diode_height / 2}] }
      }
      add_diode $net $x $y
      incr inputs
    } elseif {[$pin isOutputSignal]} {
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set gate [$load getInst]
        if {[[$gate getMaster] isBlock] || [[$gate getMaster] isPad]} {
          continue
        }
        set key "[$gate getName]/[[$load getMTerm] getName]"
        if {[dict exists $seen_gates $key]} {
          continue
        }
        dict set seen_gates $key 1
        set lbox [$load getBBox]
        add_diode $net [expr {([$lbox xMin] + [$lbox xMax]) / 2}] \
                       [expr {([$lbox yMin] + [$lbox yMax]) / 2}]
        incr gates
      }
    }
  }
}

if {$inputs == 0 || $gates == 0} {
  utl::error FLW 964 "Antenna diodes: $inputs memory inputs and $gates driven gates found"
}
utl::info FLW 965 "Antenna diodes: $inputs at memory inputs, $gates at gates driven by memories ($tied tied inputs left out)"

# ----------------------------------------------------------------------------
# Legalization and supplies
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] supplies.tcl]
