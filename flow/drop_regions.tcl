# ============================================================================
# drop_regions.tcl    Unit regions removed ahead of legalization
# ============================================================================

# The regions serve global placement only. With them in place the detailed
# placer could not legalize cells near a region's edge where the rows end at
# a macro halo (DPL-0017), so they are removed once the cells sit in their
# bands, and legalization moves each cell only a few microns.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
