# ----------------------------------------------------------------------------
# tapcell.tcl  Row cuts and well taps
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

# ============================================================================
# Rows under the PLL keep-out
# ============================================================================

# Rows are shortened at the hard blockage, so the keep-out carries no
# rail, tap or filler.
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$box yMin] || [$row_box yMin] >= [$box yMax]} continue
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} continue
    set site     [$row getSite]
    set spacing  [$row getSpacing]
    set keep     [expr {([$box xMin] - [$row_box xMin]) / $spacing}]
    set name     [$row getName]
    set origin   [$row getOrigin]
    set orient   [$row getOrient]
    odb::dbRow_destroy $row
    if {$keep > 0} {
      odb::dbRow_create $block $name $site [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL $keep $spacing
    }
  }
}

# ============================================================================
# Taps and end caps
# ============================================================================

# Taps every 25 um keep every cell well within the kit's 30 um.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
