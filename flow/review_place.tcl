# ============================================================================
# review_place.tcl    Timing, utilization and congestion of a placed run
# ============================================================================

# Run by "make review": the stock flow's environment loads the placed
# database; reports go to REPORTS_DIR/review.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set out $::env(REPORTS_DIR)/review
file mkdir $out
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
report_worst_slack -max -digits 3 > $out/timing.txt
report_tns -max -digits 3 >> $out/timing.txt
report_worst_slack -min -digits 3 >> $out/timing.txt
report_tns -min -digits 3 >> $out/timing.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  > $out/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 10 > $out/hold_fast.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -format end > $out/setup_ends.txt

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------
# Counted over the core less the keep-out, which can hold no cell.
set block      [ord::get_db_block]
set core       [$block getCoreArea]
set core_area  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set free_area  [expr {$core_area - $::env(KEEPOUT_SIZE) * $::env(KEEPOUT_SIZE)}]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match "CORE*" [$master getType]] && ![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set summary [open $out/summary.txt w]
puts $summary [format "cells %d, cell area %.0f um2, macro area %.0f um2" $cells $cell_area $macro_area]
puts $summary [format "utilization %.1f%% of the core less the keep-out (%.1f%% of the whole core)" \
  [expr {100 * ($cell_area + $macro_area) / $free_area}] \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]

close $summary

# ----------------------------------------------------------------------------
# Congestion
# ----------------------------------------------------------------------------
# A few rip-up rounds are enough to locate the hot spots; with 30 rounds the
# first run had not finished after 30 minutes.
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 5 -verbose \
  -congestion_report_file $out/congestion.rpt

# Overflow summed over 50 um tiles, as a fraction of the worst tile, for
# picture.tcl
set tile 50.0
set overflow [dict create]
set stream [open $out/congestion.rpt]
set amount 0
while {[gets $stream line] >= 0} {
  if {[regexp {overflow:(\d+)} $line -> amount]} {
    continue
  }
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\)} $line -> x y]} {
    dict incr overflow [list [expr {int($x / $tile)}] [expr {int($y / $tile)}]] $amount
  }
}
close $stream

set worst 1
dict for {key amount} $overflow {
  set worst [expr {max($worst, $amount)}]
}
set heat [open $out/congestion.heat w]
dict for {key amount} $overflow {
  lassign $key column row
  puts $heat [format "%.1f %.1f %.1f %.1f %.3f" [expr {$column * $tile}] [expr {$row * $tile}] \
    [expr {($column + 1) * $tile}] [expr {($row + 1) * $tile}] [expr {double($amount) / $worst}]]
}
close $heat
