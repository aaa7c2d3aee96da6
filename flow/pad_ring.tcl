# ============================================================================
# pad_ring.tcl    Pad ring of the blida_tpe chip
# ============================================================================

# ----------------------------------------------------------------------------
# Pad order per edge
# ----------------------------------------------------------------------------
# West and east run from south to north, south and north from west to east.
# Names are the pad instances without their u_pad_ prefix.
set west_pads {
  drv_clk ret_clk iovss_west0
  site1_cle site1_ale
  site1_dq0 site1_dq1 site1_dq2 site1_dq3 site1_dq4 site1_dq5 site1_dq6 site1_dq7
  vdd_west0 vss_west0
  site0_dq0 site0_dq1 site0_dq2 site0_dq3 site0_dq4 site0_dq5 site0_dq6 site0_dq7
  site0_ale site0_cle iovdd_west0
}

set south_pads {
  site2_dq0 site2_dq1 site2_dq2 site2_dq3 vdd_south0 vss_south0
  site2_dq4 site2_dq5 site2_dq6 site2_dq7 site2_ale site2_cle
  iovdd_south0 iovss_south0
  site3_cle site3_ale site3_dq0 site3_dq1 site3_dq2 site3_dq3
  vdd_south1 vss_south1 site3_dq4 site3_dq5 site3_dq6 site3_dq7
}

# The host pads stay below the keep-out, so that no wire from them has to
# pass it. The four supply pads beside the keep-out feed the short ring there.
set east_host_pads {
  host_tx_valid host_txd7 host_txd6 host_txd5 host_txd4
  host_txd3 host_txd2 host_txd1 host_txd0 host_tx_clk
  host_clk host_rx_valid host_rxd0 host_rxd1 host_rxd2
  host_rxd3 host_rxd4 host_rxd5 host_rxd6 host_rxd7
}
set east_keepout_pads {iovdd_east0 vdd_east0 vss_east0 iovss_east0}

# pat_clk (index 5) sits on the core's centre line, over the spine.
set north_pads {
  iovdd_north0 rst_n vdd_north0 vss_north0 test_mode
  pat_clk scan_en vdd_north1 vss_north1 iovss_north0
}

# ----------------------------------------------------------------------------
# Pad supplies and rows
# ----------------------------------------------------------------------------
add_global_connection -net {VDD}   -pin_pattern {^vdd$}   -power
add_global_connection -net {VSS}   -pin_pattern {^vss$}   -ground
add_global_connection -net {IOVDD} -pin_pattern {^iovdd$} -power
add_global_connection -net {IOVSS} -pin_pattern {^iovss$} -ground

set io_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]

make_fake_io_site -name IOLibSite  -width 1 -height $::env(IO_LENGTH)
make_fake_io_site -name IOLibCSite -width $::env(IO_LENGTH) -height $::env(IO_LENGTH)

make_io_sites \
  -horizontal_site IOLibSite \
  -vertical_site   IOLibSite \
  -corner_site     IOLibCSite \
  -offset          $io_offset

# ----------------------------------------------------------------------------
# Placement helpers
# ----------------------------------------------------------------------------
proc pad_instance {name} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "u_pad_${name}/*" [$inst getName]]
        && [string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
  }
  utl::error FLW 901 "No pad instance for $name"
}

# Places pads at an even pitch, with their centres from first to last (um,
# along the row from the die origin). place_pad takes the pad's lower end.
proc place_pad_run {row names first last} {
  set count [llength $names]
  set pitch [expr {$count > 1 ? ($last - $first) / ($count - 1) : 0.0}]
  set index 0
  foreach name $names {
    set start [expr {round($first + $index * $pitch - 40.0)}]
    place_pad -row $row -location $start [pad_instance $name]
    incr index
  }
}

# ----------------------------------------------------------------------------
# Pad positions
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] columns.tcl]

set die_side  [ord::dbu_to_microns [[$block getDieArea] xMax]]
set pad_width 80.0

# Pad rows run between the corner cells.
set row_first [expr {$io_offset + $::env(IO_LENGTH) + $pad_width / 2 + 10.0}]
set row_last  [expr {$die_side - $io_offset - $::env(IO_LENGTH) - $pad_width / 2 - 10.0}]

place_pad_run IO_WEST  $west_pads  $row_first $row_last
place_pad_run IO_SOUTH $south_pads $row_first $row_last

set keepout_bottom [expr {$core_ly + $keepout_y}]
place_pad_run IO_EAST $east_host_pads $row_first [expr {$keepout_bottom - $pad_width}]
place_pad_run IO_EAST $east_keepout_pads [expr {$keepout_bottom + $pad_width / 2}] $row_last

# pat_clk goes on the core's centre line, which the widened spine covers.
set north_pitch  160.0
set north_centre [expr {$core_lx + $core_side / 2}]
if {$north_centre < $core_lx + $spine_x || $north_centre > $core_lx + $spine_x + $spine_width} {
  utl::error FLW 951 "The core's centre line misses the spine, so pat_clk would not sit above it"
}
set north_first  [expr {$north_centre - 5 * $north_pitch}]
set north_last   [expr {$north_centre + 4 * $north_pitch}]
place_pad_run IO_NORTH $north_pads $north_first $north_last

# ----------------------------------------------------------------------------
# Corners, fill and bond pads
# ----------------------------------------------------------------------------
place_corners sg13g2_Corner

# Every gap between pads gets an I/O filler, so no supply pad abuts another.
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}

connect_by_abutment

set pad_cells {}
foreach inst [$block getInsts] {
  if {[string match "sg13g2_IOPad*" [[$inst getMaster] getName]]} {
    lappend pad_cells [$inst getName]
  }
}
set bondpad_y [expr {-1.0 * $::env(IO_BONDPAD_SIZE)}]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset "5.0 $bondpad_y" $pad_cells

remove_io_rows
