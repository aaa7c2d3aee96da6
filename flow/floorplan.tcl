# ============================================================================
# floorplan.tcl    Macro placement, keep-out and channel blockages
# ============================================================================

# The flow may source this file inside a procedure, and put_macro reads
# the core's corner.
global core_lx core_ly

source [file join [file dirname [info script]] columns.tcl]

# ----------------------------------------------------------------------------
# Macro lookup
# ----------------------------------------------------------------------------
# A macro is found by its master and by the generate index of the unit that
# holds it, e.g. g_site[2] or g_bank[0].
proc find_macro {master scope index} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master
        && [regexp "${scope}\\\\?\\\[${index}\\\\?\\\]" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 911 "Expected one $master in $scope $index, found [llength $found]"
  }
  return [lindex $found 0]
}

# Places a macro with its lower-left corner at (x, y) um from the core's
# lower-left corner, on the standard-cell grid, and fixes it.
proc put_macro {inst x y orientation} {
  global core_lx core_ly
  set x [expr {round(($core_lx + $x) / 0.48) * 0.48}]
  set y [expr {round(($core_ly + $y) / 0.42) * 0.42}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Pattern memories
# ----------------------------------------------------------------------------
# Memories 0 and 1 are turned with their pins to the west site logic, the
# mid-channel between them. Memories 2 and 3 keep their pins to the south,
# with the gap between them under the spine.
set pattern RM_IHPSG13_1P_512x64_c2_bm_bist

put_macro [find_macro $pattern g_site 0] $pattern_x $high_bank_y R270
put_macro [find_macro $pattern g_site 1] $pattern_x $low_bank_y  R270
put_macro [find_macro $pattern g_site 2] [expr {$spine_x - $pattern_w}] $south_band R0
put_macro [find_macro $pattern g_site 3] \
  [expr {min($bank1_x, $host_x - $channel - $pattern_w)}] $south_band R0

# ----------------------------------------------------------------------------
# Capture banks
# ----------------------------------------------------------------------------
# Two columns of two, pins facing the spine between them
set bank RM_IHPSG13_1P_1024x64_c2_bm_bist

put_macro [find_macro $bank g_bank 0] $bank0_x $high_bank_y R90
put_macro [find_macro $bank g_bank 1] $bank1_x $high_bank_y R270
put_macro [find_macro $bank g_bank 2] $bank0_x $low_bank_y  R90
put_macro [find_macro $bank g_bank 3] $bank1_x $low_bank_y  R270

# ----------------------------------------------------------------------------
# Drain FIFOs
# ----------------------------------------------------------------------------
# Stacked west of the keep-out with their gap on the mid-channel, pins facing
# the host strip
set fifo RM_IHPSG13_2P_1024x32_c2_bm_bist

put_macro [find_macro $fifo g_drain 0] $fifo_x $high_bank_y R90
put_macro [find_macro $fifo g_drain 1] $fifo_x [expr {$mid_y - $fifo_w}] R90

# ----------------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------------
# The north-east square holds no cell and no wire up to Metal5.
set keepout_box [list \
  [ord::microns_to_dbu [expr {$core_lx + $host_x}]] \
  [ord::microns_to_dbu [expr {$core_ly + $keepout_y}]] \
  [ord::microns_to_dbu [expr {$core_lx + $core_side}]] \
  [ord::microns_to_dbu [expr {$core_ly + $core_side}]]]

# The rows stop at the square (tapcell.tcl), so no cell can be placed there.
# A placement blockage is left out, since the global placer counts each
# blockage against the room of every unit region below.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] {*}$keepout_box
}

# ----------------------------------------------------------------------------
# Mid-channel
# ----------------------------------------------------------------------------
# The channel's tracks are kept for the records, drain pushes and register
# bus that cross it. An empty region, which no unit may enter during global
# placement, takes the place of a soft blockage (see above); repair buffers
# may still go there.
set mid_lx  [expr {$core_lx + $pattern_x}]
set halo    $::env(MACRO_HALO)
set mid_ly  [expr {$core_ly + $mid_y + $halo}]
set mid_uy  [expr {$core_ly + $mid_y + $mid_channel - $halo}]
set spine_lx [expr {$core_lx + $spine_x}]
set spine_ux [expr {$core_lx + $bank1_x}]
set fifo_ux  [expr {$core_lx + $fifo_x + $fifo_h}]

set channel_region [odb::dbRegion_create $block mid_channel]
$channel_region setRegionType INCLUSIVE
foreach {x1 x2} [list $mid_lx $spine_lx $spine_ux $fifo_ux] {
  odb::dbBox_create $channel_region \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $mid_ly] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $mid_uy]
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# Left free, the placer pulled most of site 0's logic into the spine beside
# its merge queue, so that its pad, memory and record nets all crossed the
# bank column on Metal5. Each site's logic is held to its band, and the
# queues, crossbar, capacity controller and bank registers to the spine.
# The regions are inclusive, so repair and clock buffers may go anywhere.
proc unit_region {name x1 y1 x2 y2 patterns} {
  global block core_lx core_ly
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [ord::microns_to_dbu [expr {$core_lx + $x1}]] [ord::microns_to_dbu [expr {$core_ly + $y1}]] \
    [ord::microns_to_dbu [expr {$core_lx + $x2}]] [ord::microns_to_dbu [expr {$core_ly + $y2}]]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set inst_name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[regexp $pattern $inst_name]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  utl::info FLW 913 "Region $name holds $members cells"
}

set split_y     [expr {$mid_y + $mid_channel / 2}]
set south_split [expr {$spine_x + $spine_width / 2}]

unit_region site0 0 $split_y $pattern_x $core_side {{g_site\[0\]\.u_site}}
unit_region site1 0 $south_band $pattern_x $split_y {{g_site\[1\]\.u_site}}
unit_region site2 0 0 $south_split $south_band {{g_site\[2\]\.u_site}}
unit_region site3 $south_split 0 $host_x $south_band {{g_site\[3\]\.u_site}}
unit_region spine $spine_x $south_band $bank1_x $core_side \
  {{u_merge_queue} {u_crossbar} {u_capacity} {g_bank\[\d\]\.u_capture_bank}}

# ----------------------------------------------------------------------------
# Stock macro placer
# ----------------------------------------------------------------------------
# The stock step calls the macro placer after this script. Every macro is
# fixed here, and the placer counts the pads as cells to fit, so it is
# replaced for this session.
rename rtl_macro_placer stock_macro_placer
proc rtl_macro_placer {args} {
  utl::info FLW 912 "Macros placed by floorplan.tcl, macro placer skipped"
}
