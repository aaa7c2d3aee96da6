# ============================================================================
# diode_distance.tcl    How far each macro antenna diode stands from its pin
# ============================================================================
# Usage: ODB=<database after flow/antenna_diodes.tcl> openroad -no_init -exit
#          scripts/diode_distance.tcl
#
# For each diode that flow/antenna_diodes.tcl placed (macro_diode_*), the
# Manhattan distance from the diode's centre to the nearest input pin on its
# net that is not another diode: the median, the 90th percentile and the
# largest, and the diodes more than 60 um away. Exits 1 when no diode is
# found.

read_db $::env(ODB)
set block [ord::get_db_block]
set distances {}
set far {}
foreach inst [$block getInsts] {
  if {![string match macro_diode_* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set pin ""
  foreach iterm [$net getITerms] {
    set other [$iterm getInst]
    if {$other eq $inst || [string match sg13g2_antenna* [[$other getMaster] getName]]
        || ![$iterm isInputSignal]} {
      continue
    }
    set pbox [$iterm getBBox]
    set distance [expr {abs(([$pbox xMin] + [$pbox xMax]) / 2 - $x) + abs(([$pbox yMin] + [$pbox yMax]) / 2 - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set pin "[$other getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$best eq ""} {
    puts "[$inst getName]: no input pin on its net"
    continue
  }
  set um [ord::dbu_to_microns $best]
  lappend distances $um
  if {$um > 60.0} {
    lappend far [format "%-18s %7.1f um  %s" [$inst getName] $um $pin]
  }
}
set count [llength $distances]
if {$count == 0} {
  puts "diode_distance: no macro diode in $::env(ODB)"
  exit 1
}
set distances [lsort -real $distances]
puts [format "diode_distance: %d diodes, median %.1f um, 90th percentile %.1f um, largest %.1f um, %d over 60 um" \
  $count [lindex $distances [expr {$count / 2}]] [lindex $distances [expr {$count * 9 / 10}]] \
  [lindex $distances end] [llength $far]]
foreach line $far {
  puts $line
}
