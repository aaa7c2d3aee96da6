# ============================================================================
# ir_spots.tcl    Worst static drop at the banks and the keep-out
# ============================================================================
# Usage: ODB=<database> IR=<ir.tcl output folder> openroad -no_init -exit \
#        scripts/ir_spots.tcl
#
# Reads the NET.voltage.csv files of flow/ir.tcl and writes IR/spots.txt.
read_db $::env(ODB)

set block    [ord::get_db_block]
set folder   $::env(IR)
set supply_v 1.2
set keepout  300.0
set band     100.0
set margin   40.0

proc um {value} {
  return [ord::dbu_to_microns $value]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# Each capture bank counts once by its own supply pins and once with its
# 40 um channel, so that the logic at its pins is in. The bands beside the
# keep-out are 100 um wide, west and south of the square, which is the
# core's north-east corner.
set regions {}
foreach inst [$block getInsts] {
  if {[regexp {g_bank\\?\[(\d)\\?\]\.u_capture_bank.*u_macro$} [$inst getName] -> bank]} {
    set box [$inst getBBox]
    lappend regions \
      [list "bank $bank, own pins" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getName]] \
      [list "bank $bank, channel" \
        [expr {[um [$box xMin]] - $margin}] [expr {[um [$box yMin]] - $margin}] \
        [expr {[um [$box xMax]] + $margin}] [expr {[um [$box yMax]] + $margin}]]
  }
}
set regions [lsort -index 0 $regions]

# Fill, tap, decap and antenna cells draw no current and name no place, so
# the worst pin of a region is that of a cell with a function.
set passive [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna|tap)} [$master getName]]} {
    dict set passive [$inst getName] 1
  }
}

set core [$block getCoreArea]
set side [um [$core dx]]
set keep_x [expr {[um [$core xMin]] + $side - $keepout}]
set keep_y [expr {[um [$core yMin]] + $side - $keepout}]
lappend regions \
  [list "keep-out, west band"  [expr {$keep_x - $band}] $keep_y $keep_x [expr {$keep_y + $keepout}]] \
  [list "keep-out, south band" $keep_x [expr {$keep_y - $band}] [expr {$keep_x + $keepout}] $keep_y] \
  [list "keep-out, inside"     $keep_x $keep_y [expr {$keep_x + $keepout}] [expr {$keep_y + $keepout}]]
set regions [linsert $regions 0 [list "whole core" -1e9 -1e9 1e9 1e9]]

# ----------------------------------------------------------------------------
# Worst pin of each region
# ----------------------------------------------------------------------------
set report [open $folder/spots.txt w]
puts $report [format "%-4s %-22s %8s %7s %9s %9s  %s" Rail Region "Drop mV" "%" "x um" "y um" "Instance (cell)"]
foreach net_name {VDD VSS} {
  set file $folder/$net_name.voltage.csv
  if {![file exists $file]} {
    continue
  }
  set reference [expr {$net_name eq "VDD" ? $supply_v : 0.0}]
  set worst [dict create]
  set csv [open $file r]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] instance terminal layer x y voltage
    if {[dict exists $passive $instance]} {
      continue
    }
    set drop [expr {abs($reference - $voltage)}]
    foreach region $regions {
      lassign $region name x1 y1 x2 y2 only
      if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        continue
      }
      if {$only ne "" && $only ne $instance} {
        continue
      }
      if {![dict exists $worst $name] || [lindex [dict get $worst $name] 0] < $drop} {
        dict set worst $name [list $drop $x $y $instance]
      }
    }
  }
  close $csv

  foreach region $regions {
    set name [lindex $region 0]
    if {![dict exists $worst $name]} {
      puts $report [format "%-4s %-22s %8s" $net_name $name "no pin"]
      continue
    }
    lassign [dict get $worst $name] drop x y instance
    set inst [$block findInst $instance]
    set cell [expr {$inst eq "NULL" ? "?" : [[$inst getMaster] getName]}]
    puts $report [format "%-4s %-22s %8.2f %7.3f %9.2f %9.2f  %s (%s)" $net_name $name \
      [expr {$drop * 1e3}] [expr {100 * $drop / $supply_v}] $x $y [string map {\\ {}} $instance] $cell]
  }
}
close $report

set channel [open $folder/spots.txt r]
puts [read $channel]
close $channel
