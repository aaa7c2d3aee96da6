# ============================================================================
# pdn.tcl    Core ring, standard-cell grid and SRAM grids
# ============================================================================

source [file join [file dirname [info script]] columns.tcl]

# ----------------------------------------------------------------------------
# Global connections
# ----------------------------------------------------------------------------
add_global_connection -net {VDD} -pin_pattern {^VDD$}       -power
add_global_connection -net {VDD} -pin_pattern {^VDDPE$}
add_global_connection -net {VDD} -pin_pattern {^VDDCE$}
add_global_connection -net {VSS} -pin_pattern {^VSS$}       -ground
add_global_connection -net {VSS} -pin_pattern {^VSSE$}
add_global_connection -net {VDD} -pin_pattern {^VDD!$}      -power
add_global_connection -net {VDD} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net {VSS} -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# ----------------------------------------------------------------------------
# Core ring and pad straps
# ----------------------------------------------------------------------------
# The straps from the twelve core supply pads are drawn by pad_straps.tcl.
# The two rings stand 5 um apart: on TopMetal2 (north and south sides) they
# are lines wider than 5 um over a parallel run of more than 50 um, which
# the kit's recommended rule TM2.bR keeps 5 um apart.
define_pdn_grid -name {core} -voltage_domains {CORE}

add_pdn_ring -grid {core} -layers {TopMetal1 TopMetal2} \
  -widths {12.0} -spacings {5.0} -core_offsets {4.0}

# ----------------------------------------------------------------------------
# Standard-cell grid
# ----------------------------------------------------------------------------
add_pdn_stripe -grid {core} -layer {Metal1} -width {0.44} -followpins \
  -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal1} -width {4.0} -pitch {90.0} \
  -offset {20.0} -extend_to_core_ring
add_pdn_stripe -grid {core} -layer {TopMetal2} -width {4.0} -pitch {90.0} \
  -offset {20.0} -extend_to_core_ring

# The banks draw most of the power-virus current and sit farthest from the
# pads, so the straps over the bank columns and across the bank rows stand
# three times closer, on the tracks of the sparse straps and between them.
# Over the spine itself TopMetal1 keeps the sparse pitch: each of its straps
# drops a via stack on every row, which would take vertical tracks from the
# crossbar.
set dense_pitch 30.0
set dense_spans [list \
  TopMetal1 $bank0_x $spine_x \
  TopMetal1 $bank1_x [expr {$bank1_x + $bank_h}] \
  TopMetal2 $low_bank_y [expr {$high_bank_y + $bank_w}]]

foreach {layer low high} $dense_spans {
  set first [expr {int(ceil(($low - 20.0) / $dense_pitch))}]
  set last  [expr {int(floor(($high - 20.0 - $dense_pitch / 2) / $dense_pitch))}]
  add_pdn_stripe -grid {core} -layer $layer -width {4.0} -pitch $dense_pitch \
    -offset [expr {20.0 + $first * $dense_pitch}] \
    -number_of_straps [expr {$last - $first + 1}] -extend_to_core_ring
}

add_pdn_connect -grid {core} -layers {Metal1 TopMetal1}
add_pdn_connect -grid {core} -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------
# Supply pins stand upright on Metal4. Across an unrotated macro the Metal5
# straps cross them. Over a turned macro the pins lie east-west, so each
# Metal5 strap lies on one chosen pin and the Metal5 tracks between straps
# stay free for signals that cross the macro.
set sram_strap_pitch 50.0

proc supply_pin_bands {inst net_pin} {
  # Returns {low high} extents of a turned macro's Metal4 pins for one supply,
  # in um from the instance's bottom edge. R90 puts the LEF's x upward, R270
  # downward.
  set master [$inst getMaster]
  set width  [$master getWidth]
  set bands  {}
  foreach mpin [[$master findMTerm $net_pin] getMPins] {
    foreach geometry [$mpin getGeometry] {
      if {[[$geometry getTechLayer] getName] ne "Metal4"} {
        continue
      }
      switch [$inst getOrient] {
        R90     { set low [$geometry xMin]; set high [$geometry xMax] }
        R270    { set low [expr {$width - [$geometry xMax]}]; set high [expr {$width - [$geometry xMin]}] }
        default { utl::error FLW 921 "No strap rule for [$inst getOrient]" }
      }
      lappend bands [list [ord::dbu_to_microns $low] [ord::dbu_to_microns $high]]
    }
  }
  return [lsort -unique -real -index 0 $bands]
}

# Macros of one master and orientation share a grid, so their straps stand
# at the same offsets.
set sram_classes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    dict set sram_classes [list [[$inst getMaster] getName] [$inst getOrient]] $inst
  }
}

dict for {class inst} $sram_classes {
  lassign $class master orient
  set grid "sram_${master}_${orient}"
  define_pdn_grid -name $grid -macro -cells $master -orient $orient -grid_over_boundary

  if {$orient in {R0 MX MY R180}} {
    add_pdn_stripe -grid $grid -layer {Metal5} -width {3.0} \
      -pitch {25.0} -offset {5.0}
  } else {
    # One VDD and one VSS strap on pins about every strap pitch
    set next 0.0
    foreach band [supply_pin_bands $inst VSS!] {
      lassign $band low high
      if {$low < $next} {
        continue
      }
      add_pdn_stripe -grid $grid -layer {Metal5} -nets {VSS} \
        -width [expr {$high - $low}] -offset $low \
        -pitch $sram_strap_pitch -number_of_straps 1
      set next [expr {$low + $sram_strap_pitch}]
    }
    set next 0.0
    foreach band [supply_pin_bands $inst VDDARRAY!] {
      lassign $band low high
      if {$low < $next} {
        continue
      }
      add_pdn_stripe -grid $grid -layer {Metal5} -nets {VDD} \
        -width [expr {$high - $low}] -offset $low \
        -pitch $sram_strap_pitch -number_of_straps 1
      set next [expr {$low + $sram_strap_pitch}]
    }
  }

  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
