# ============================================================================
# eco_electrical.tcl    Drivers of nets near their slew or capacitance limit
# ============================================================================

# Sourced by flow/eco_repair.tcl. The resizer's repair_design estimates each
# net again from placement before it judges it, and the router takes some
# nets far round: of the nets that the estimate gives 0.1 to 0.2 pF, sign-off's
# extraction gives one in ten 1.85 times as much or more, and up to 3.9 times
# (runs/eco_electrical.rst). Nets that the extraction puts near a limit are
# therefore found here on the parasitics as read, and each one's driver is
# strengthened: a larger cell of its family
# where the library has one, else a four-times buffer beside the driving
# pin that takes all its loads (a memory output gets such a buffer too).

# Pins whose slew or capacitance lies within the margin of their limit, as
# {kind pin limit value} rows, read from the checker's report in slack order
# (an empty scene reads the only one).
proc electrical_rows {scene slew_margin cap_margin} {
  set rows {}
  foreach {kind flag margin} [list slew -max_slew $slew_margin capacitance -max_capacitance $cap_margin] {
    set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    sta::redirect_string_begin
    report_check_types $flag {*}$scenes -max_count 20000 -digits 4
    set text [sta::redirect_string_end]
    set factor [expr {1.0 - $margin / 100.0}]
    set parsed 0
    foreach line [split $text \n] {
      if {[regexp {^(\S+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+([-0-9.eE+]+)\s+\((VIOLATED|MET)\)} \
             $line -> pin limit value slack status]} {
        incr parsed
        if {$value > $limit * $factor} {
          lappend rows [list $kind $pin $limit $value]
        }
      }
    }
    if {$parsed == 0} {
      utl::error FLW 990 "No $kind rows could be read from the checker's report"
    }
  }
  return $rows
}

# The net of a pin and its driver, for nets that the repair may change:
# signal nets inside the core driven by a cell, a memory or an input pad's
# core-side pin, with no chip port, clock or fixed net. A pad has no larger
# cell, so its net gets a buffer beside the pad's pin.
proc electrical_net {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return ""
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return ""
  }
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net isDoNotTouch] ||
      [$db_net getSigType] ne "SIGNAL" || [llength [$db_net getBTerms]] > 0} {
    return ""
  }
  set driver ""
  foreach iterm [$db_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [[$driver getInst] isDoNotTouch] ||
      !([[[$driver getInst] getMaster] getType] in {CORE BLOCK} ||
        [[[$driver getInst] getMaster] isPad])} {
    return ""
  }
  return [list $db_net $driver]
}

# The next larger cell of a master's family that the flow may use
proc electrical_upsize {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master -> stem size]} {
    return ""
  }
  set best ""
  set best_size 0
  foreach cell [get_lib_cells -quiet ${stem}_*] {
    set name [get_name $cell]
    if {![regexp "^[string map {. \\.} $stem]_(\[0-9\]+)\$" $name -> other]} continue
    if {[get_property $cell dont_use]} continue
    # Buffers go to four times at least, gates to the next size
    set floor [expr {[string match *_buf $stem] ? max(4, $size + 1) : $size + 1}]
    if {$other >= $floor && ($best eq "" || $other < $best_size)} {
      set best $name
      set best_size $other
    }
  }
  return $best
}

# Strengthens the driver of every net found; returns the count of resized
# drivers and of inserted buffers.
proc electrical_repair {scene slew_margin cap_margin prefix} {
  set block [ord::get_db_block]
  set done [dict create]
  set resized 0
  set inserted 0
  set skipped 0
  foreach row [electrical_rows $scene $slew_margin $cap_margin] {
    lassign $row kind pin limit value
    set found [electrical_net $pin]
    if {$found eq ""} {
      incr skipped
      continue
    }
    lassign $found db_net driver
    set name [$db_net getName]
    if {[dict exists $done $name]} continue
    dict set done $name 1
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    set larger [electrical_upsize $master]
    if {$larger ne ""} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $larger] 0]
      incr resized
      utl::info FLW 991 "$kind [format %.3f $value] of [format %.3f $limit] at $pin: [$inst getName] $master -> $larger"
    } else {
      set loads {}
      foreach iterm [$db_net getITerms] {
        if {$iterm ne $driver} {
          lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
      # Beside the driving pin (a memory's output pins lie on its edge)
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
      incr inserted
      insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $name] -load_pins $loads \
        -location [list $x $y] -buffer_name ${prefix}_$inserted -net_name ${prefix}_$inserted
      utl::info FLW 992 "$kind [format %.3f $value] of [format %.3f $limit] at $pin: buffer ${prefix}_$inserted after [$inst getName] ($master)"
    }
  }
  utl::info FLW 993 "Electrical repair: [dict size $done] nets, $resized drivers resized, $inserted buffers inserted, $skipped pins on port, clock or fixed nets left"
  return [list $resized $inserted]
}
