# ============================================================================
# clock_eco.tcl    Clock pin moves on the routed chip
# ============================================================================

# Usage: ECO_INPUT=<odb> ECO_OUTPUT=<odb> MOVES=<file> ECO_WORK=<folder>
#        openroad -no_init -exit -threads N flow/clock_eco.tcl
# Each line of MOVES names an instance, one of its pins and the clock net
# that the pin moves to.

set root [file dirname [file dirname [file normalize [info script]]]]
set work [file normalize $::env(ECO_WORK)]
file mkdir $work

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Moves
# ----------------------------------------------------------------------------
set moves {}
set stream [open $::env(MOVES)]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*(#|$)} $line]} continue
  if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name pin net]} {
    utl::error FLW 940 "Unparsed move: $line"
  }
  lappend moves [list $name $pin $net]
}
close $stream
if {[llength $moves] == 0} {
  utl::error FLW 941 "No move in $::env(MOVES)"
}

# Every net keeps to the kit's fanout limit of 8.
set touched [dict create]
foreach move $moves {
  lassign $move name pin net_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 942 "No instance $name"
  }
  set iterm [$inst findITerm $pin]
  set net [$block findNet $net_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $net eq "NULL"} {
    utl::error FLW 943 "No connected pin $name/$pin or no net $net_name"
  }
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  set loads [expr {[llength [$net getITerms]] - 1}]
  if {$loads > 8} {
    utl::error FLW 945 "$net_name drives $loads pins after the move"
  }
  utl::info FLW 946 "$name/$pin: [$old getName] -> $net_name ($loads loads)"
  dict set touched [$old getName] $old
  dict set touched $net_name $net
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------
# The database keeps no global routes, so the chip is routed globally
# first. Each touched net loses its wires and is routed again.
# Fillers come out for the antenna diodes and go back at the end.
remove_fillers
source $root/flow/fastroute.tcl
global_route -congestion_iterations 60 -allow_congestion
global_route -start_incremental
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -verbose

set route_options [list -output_drc [file join $work route_drc.rpt] -verbose 1]
detailed_route {*}$route_options
for {set round 1} {$round <= 3 && [repair_antennas]} {incr round} {
  detailed_route {*}$route_options
}
check_antennas -report_file [file join $work antennas.log]
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

write_db $::env(ECO_OUTPUT)
