# ============================================================================
# wire_cap_compare.tcl    Placement estimate against extraction, per net
# ============================================================================

# Usage: ODB=<routed database> SPEF=<slow-corner SPEF> [OUT=<file.tsv>] \
#          openroad -no_init -exit scripts/wire_cap_compare.tcl
# Writes the wire capacitance of every signal net inside the core (no chip
# port) as the flow's placement estimate gives it and as the SPEF gives it,
# at the slow corner, and prints the ratio of the two by estimate band.

set root [file dirname [file dirname [file normalize [info script]]]]
foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "wire_cap_compare: $name must name a file"
    exit 1
  }
}
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "wire_cap.tsv"}]

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach memory {1P_512x64_c2_bm_bist 1P_1024x64_c2_bm_bist 2P_1024x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_${memory}_slow_1p08V_125C.lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $root/flow/sdc/blida_tpe_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement
set scene [sta::cmd_scene]

set nets {}
foreach net [get_nets *] {
  set db [sta::sta_to_db_net $net]
  if {$db eq "NULL" || [$db isSpecial] || [$db getSigType] ne "SIGNAL" ||
      [llength [$db getBTerms]] > 0} continue
  lappend nets $net
  set estimate([get_full_name $net]) [expr {[$net wire_capacitance $scene max] * 1e12}]
}
if {[llength $nets] == 0} {
  puts "wire_cap_compare: no signal nets found"
  exit 1
}
read_spef $::env(SPEF)

set file [open $out w]
puts $file "net\testimate_pf\textracted_pf"
set bands {0.0 0.005 0.02 0.05 0.1 0.2 1e9}
foreach net $nets {
  set name [get_full_name $net]
  set extracted [expr {[$net wire_capacitance $scene max] * 1e12}]
  puts $file [format "%s\t%.6f\t%.6f" $name $estimate($name) $extracted]
  if {$estimate($name) <= 0.0} continue
  for {set i 0} {$i < [llength $bands] - 1} {incr i} {
    if {$estimate($name) >= [lindex $bands $i] && $estimate($name) < [lindex $bands [expr {$i + 1}]]} {
      lappend ratios($i) [expr {$extracted / $estimate($name)}]
    }
  }
}
close $file

puts [format "%-16s %7s %6s %6s %6s %6s %6s" "estimate (pF)" nets p10 median p90 p99 max]
for {set i 0} {$i < [llength $bands] - 1} {incr i} {
  if {![info exists ratios($i)]} continue
  set sorted [lsort -real $ratios($i)]
  set n [llength $sorted]
  set row {}
  foreach q {0.1 0.5 0.9 0.99} {
    lappend row [format %.2f [lindex $sorted [expr {min($n - 1, int($q * $n))}]]]
  }
  lappend row [format %.2f [lindex $sorted end]]
  puts [format "%-16s %7d %6s %6s %6s %6s %6s" \
          "[lindex $bands $i] to [lindex $bands [expr {$i + 1}]]" $n {*}$row]
}
puts "wire_cap_compare: [llength $nets] nets written to $out"
