# ============================================================================
# tapcell.tcl    Row cutting around macros and the keep-out
# ============================================================================

# The kit needs no taps. Rows end a halo away from every macro, so no cell
# sits against a macro's pins, and stop at the keep-out, so that no filler
# lands in it later. Slivers narrower than a channel are dropped, so that no
# cell is squeezed between a macro's halo and the keep-out.
set halo      $::env(MACRO_HALO)
set row_min   $::env(MACRO_CHANNEL)
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min

set block   [ord::get_db_block]
set core    [$block getCoreArea]
set keepout [ord::microns_to_dbu $::env(KEEPOUT_SIZE)]
set keepout_x [expr {[$core xMax] - $keepout}]
set keepout_y [expr {[$core yMax] - $keepout}]

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y || [$box xMax] <= $keepout_x} {
    continue
  }
  set site       [$row getSite]
  set site_width [$site getWidth]
  lassign [$row getOrigin] x y
  set sites [expr {($keepout_x - $x) / $site_width}]
  if {$sites * $site_width < [ord::microns_to_dbu $row_min]} {
    set sites 0
  }
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_width
  }
}
