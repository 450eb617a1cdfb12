# ----------------------------------------------------------------------------
# macros.tcl  SRAM placement and the PLL keep-out
# ----------------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set site    [[lindex [$block getRows] 0] getSite]
set row_h   [expr {[$site getHeight] / double($dbu)}]

proc macro_instance {name} {
  set inst [[ord::get_db_block] findInst $name.u_macro]
  if {$inst eq "NULL"} {
    utl::error FLW 901 "Macro instance $name.u_macro not found"
  }
  return $inst
}

proc micron {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ============================================================================
# Channels beside the pin edges
# ============================================================================

# Every macro pin is on its left edge, so each macro is mirrored to face
# east and gets a channel on that side. The channel carries the pins'
# wires north on M3, M5 and M7 at half use, beside about five hold
# buffers for each input at half density.
proc channel_width {master} {
  set db      [ord::get_db]
  set hold    [$db findMaster $::env(HOLD_BUF_CELL)]
  set site_w  [micron [[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth]]
  set inputs  0
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    incr signals
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    }
  }
  set hold_area [expr {[micron [$hold getWidth]] * [micron [$hold getHeight]]}]
  set buffers   [expr {$inputs * $::env(MDU_HOLD_BUFFERS) * $hold_area / (0.5 * [micron [$master getHeight]])}]
  set wires     [expr {$signals / (0.5 * (1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064))}]
  set width     [expr {max($buffers, $wires) + 2 * $::env(MACRO_ROWS_HALO_X)}]
  return [expr {ceil($width / $site_w) * $site_w}]
}

# ============================================================================
# SRAMs along the south edge
# ============================================================================

# Line buffer, then the two refresh maps, upright and flush with the
# south edge of the core. Their logic lies north and east of them.
set x $core_x0
foreach name {u_line_buf u_map0 u_map1} {
  set inst    [macro_instance $name]
  set master  [$inst getMaster]
  set channel [channel_width $master]
  place_macro -macro_name [$inst getName] -location [list $x $core_y0] -orientation MY
  $inst setPlacementStatus FIRM
  puts [format "Macro %-20s at %8.3f %8.3f MY, channel %.3f um" [$inst getName] $x $core_y0 $channel]
  set x [expr {$x + [micron [$master getWidth]] + $channel}]
  set sram_top [expr {$core_y0 + [micron [$master getHeight]]}]
}

# ============================================================================
# Register files along the west edge
# ============================================================================

# Each pair stands side by side, flush with the west edge. The span
# starts one channel above the SRAMs, where their wires leave north. The
# source buffers sit in its upper half, next to the src pins, and the
# predictor buffers in its lower half, next to the me pins.
set span_y0 [expr {$sram_top + [channel_width [[macro_instance u_line_buf] getMaster]]}]
set span_y1 $core_y1
set half    [expr {($span_y1 - $span_y0) / 2.0}]

set pairs [list \
  [list u_pred_buf0 u_pred_buf1 $span_y0] \
  [list u_src_buf0  u_src_buf1  [expr {$span_y0 + $half}]]]

foreach pair $pairs {
  lassign $pair first second band_y0
  set master [[macro_instance $first] getMaster]
  set height [micron [$master getHeight]]
  set y      [expr {$band_y0 + ($half - $height) / 2.0}]
  set y      [expr {$core_y0 + round(($y - $core_y0) / $row_h) * $row_h}]
  set x      $core_x0
  foreach name [list $first $second] {
    set inst    [macro_instance $name]
    set channel [channel_width [$inst getMaster]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    puts [format "Macro %-20s at %8.3f %8.3f MY, channel %.3f um" [$inst getName] $x $y $channel]
    set x [expr {$x + [micron [[$inst getMaster] getWidth]] + $channel}]
  }
}

# ============================================================================
# PLL keep-out
# ============================================================================

# The video PLL takes the northeast corner of the die. No cell may be
# placed there and no wire may use M1 to M5 over it.
set keepout [expr {round($::env(MDU_PLL_KEEPOUT) * $dbu)}]
set ko_x0   [expr {[$die xMax] - $keepout}]
set ko_y0   [expr {[$die yMax] - $keepout}]
set ko_x1   [$die xMax]
set ko_y1   [$die yMax]

odb::dbBlockage_create $block $ko_x0 $ko_y0 $ko_x1 $ko_y1
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[$db getTech] findLayer $layer] $ko_x0 $ko_y0 $ko_x1 $ko_y1
}
puts [format "PLL keep-out %.3f %.3f %.3f %.3f" [micron $ko_x0] [micron $ko_y0] [micron $ko_x1] [micron $ko_y1]]
