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

# West to east: site band, pattern memories, bank column, spine, bank column,
# FIFO column, host strip under the keep-out
set west_band [expr {$core_side - $keepout - $channel - $fifo_h - $channel \
                       - 2 * $bank_h - $spine_width - $channel - $pattern_h}]
set pattern_x [expr {$west_band}]
set bank0_x   [expr {$pattern_x + $pattern_h + $channel}]
set spine_x   [expr {$bank0_x + $bank_h}]
set bank1_x   [expr {$spine_x + $spine_width}]
set fifo_x    [expr {$bank1_x + $bank_h + $channel}]
set host_x    [expr {$core_side - $keepout}]

# South to north: site band, pattern memories 2 and 3, lower banks,
# mid-channel, upper banks, north channel
set south_band [expr {$core_side - $channel - 2 * $bank_w - $mid_channel \
                        - $channel - $pattern_h}]
set low_bank_y  [expr {$south_band + $pattern_h + $channel}]
set mid_y       [expr {$low_bank_y + $bank_w}]
set high_bank_y [expr {$mid_y + $mid_channel}]
set keepout_y   [expr {$core_side - $keepout}]
