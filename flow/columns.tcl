# ============================================================================
# columns.tcl    Macro columns and rows of the floorplan
# ============================================================================

# Read by pad_ring.tcl and floorplan.tcl. Offsets are in um from the core's
# lower-left corner. Rotated macros swap their width and height.
set db    [ord::get_db]
set block [ord::get_db_block]
set core  [$block getCoreArea]

set core_lx   [ord::dbu_to_microns [$core xMin]]
set core_ly   [ord::dbu_to_microns [$core yMin]]
set core_side [ord::dbu_to_microns [$core dx]]

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

lassign [master_size RM_IHPSG13_1P_512x64_c2_bm_bist]  pattern_w pattern_h
lassign [master_size RM_IHPSG13_1P_1024x64_c2_bm_bist] bank_w    bank_h
lassign [master_size RM_IHPSG13_2P_1024x32_c2_bm_bist] fifo_w    fifo_h

set keepout     $::env(KEEPOUT_SIZE)
set channel     $::env(MACRO_CHANNEL)
set mid_channel $::env(MID_CHANNEL)
set spine_width $::env(SPINE_WIDTH)

# Every offset is rounded up to the standard-cell grid (0.48 um across,
# 0.42 um up), so that no channel comes out a rounding step short of its
# width. The core's corner lies on that grid.
proc up_x {value} { expr {ceil($value / 0.48 - 1e-6) * 0.48} }
proc up_y {value} { expr {ceil($value / 0.42 - 1e-6) * 0.42} }

# West to east: site band, pattern memories, bank column, spine, bank column,
# FIFO column, host strip under the keep-out
set host_x    [expr {floor(($core_side - $keepout) / 0.48 + 1e-6) * 0.48}]
set fixed_x   [expr {$pattern_h + $channel + 2 * $bank_h + $spine_width \
                       + $channel + $fifo_h + $channel}]
set west_band [expr {floor(($host_x - $fixed_x) / 0.48) * 0.48 - 4 * 0.48}]
set pattern_x [expr {$west_band}]
set bank0_x   [up_x [expr {$pattern_x + $pattern_h + $channel}]]
set spine_x   [expr {$bank0_x + $bank_h}]
set bank1_x   [up_x [expr {$spine_x + $spine_width}]]
set fifo_x    [up_x [expr {$bank1_x + $bank_h + $channel}]]

# South to north: site band, pattern memories 2 and 3, lower banks,
# mid-channel, upper banks, north channel
set south_band  [expr {floor(($core_side - $channel - 2 * $bank_w - $mid_channel \
                                - $channel - $pattern_h) / 0.42) * 0.42 - 4 * 0.42}]
set low_bank_y  [up_y [expr {$south_band + $pattern_h + $channel}]]
set mid_y       [expr {$low_bank_y + $bank_w}]
set high_bank_y [up_y [expr {$mid_y + $mid_channel}]]
set keepout_y   [expr {$core_side - $keepout}]
