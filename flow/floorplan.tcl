# ----------------------------------------------------------------------------
# floorplan.tcl  Outline sized from the synthesized netlist
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Area of the scan netlist
# ============================================================================

# Flops become scan flops after the floorplan, so each one is counted at
# the area of its scan twin. Sizing from the plain netlist leaves the core
# about a tenth too small.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_\w+)$} [$master getName] -> edge size suffix]} {
    set master [$db findMaster SDF${edge}x${size}_$suffix]
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ============================================================================
# Outline
# ============================================================================

# An upright rectangle, height twice the width, snapped to whole sites
# and rows.
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} break
}
set site_w     [expr {[$site getWidth] / double($dbu)}]
set row_h      [expr {[$site getHeight] / double($dbu)}]
set core_area  [expr {($cell_area + $macro_area) * 100.0 / $::env(MDU_UTILIZATION)}]
set core_w     [expr {sqrt($core_area / $::env(MDU_ASPECT))}]
set core_w     [expr {ceil($core_w / $site_w) * $site_w}]
set core_h     [expr {ceil($core_w * $::env(MDU_ASPECT) / $row_h) * $row_h}]
set margin     $::env(MDU_CORE_MARGIN)
set die_w      [expr {$core_w + 2 * $margin}]
set die_h      [expr {$core_h + 2 * $margin}]

# ORFS's floorplan step reads these right after this hook.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

puts [format "Floorplan: cells %.1f um2 as scan, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_w $core_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
