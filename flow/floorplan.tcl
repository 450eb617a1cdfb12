# ----------------------------------------------------------------------------
# floorplan.tcl  Outline kept, and sized from the synthesized netlist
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
set sized_w    [expr {sqrt($core_area / $::env(MDU_ASPECT))}]
set sized_w    [expr {ceil($sized_w / $site_w) * $site_w}]
set sized_h    [expr {ceil($sized_w * $::env(MDU_ASPECT) / $row_h) * $row_h}]
puts [format "Floorplan: sized core %.3f x %.3f um" $sized_w $sized_h]

# The outline sized so from release 1.1's frozen RTL is kept in every
# later release, so that the chip's slot, the pins and the macro places
# stay where they are. A netlist that would need more room fails here.
set core_w     $::env(MDU_CORE_WIDTH)
set core_h     $::env(MDU_CORE_HEIGHT)
if {$sized_w * $sized_h > $core_w * $core_h * 1.02} {
  utl::error FLW 906 [format "the netlist needs a core of %.3f x %.3f um, beyond the kept outline" $sized_w $sized_h]
}
set margin     $::env(MDU_CORE_MARGIN)
set die_w      [expr {$core_w + 2 * $margin}]
set die_h      [expr {$core_h + 2 * $margin}]

# ORFS's floorplan step reads these right after this hook.
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $core_w}] [expr {$margin + $core_h}]]

puts [format "Floorplan: cells %.1f um2 as scan, macros %.1f um2, core %.3f x %.3f um at %.1f%%" \
  $cell_area $macro_area $core_w $core_h [expr {100.0 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
