# ----------------------------------------------------------------------------
# pins.tcl  Pin edges of every interface
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set ko_x0   [expr {$die_x1 - $::env(MDU_PLL_KEEPOUT)}]
set ko_y0   [expr {$die_y1 - $::env(MDU_PLL_KEEPOUT)}]

proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

# Lowest and highest edge of the named macros along one axis, in microns
proc macro_span {axis names} {
  set block [ord::get_db_block]
  set low  {}
  set high {}
  foreach name $names {
    set box [[$block findInst $name.u_macro] getBBox]
    if {$axis eq "x"} {
      lappend low [$box xMin]
      lappend high [$box xMax]
    } else {
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {[tcl::mathfunc::min {*}$low] / double($dbu)}] [expr {[tcl::mathfunc::max {*}$high] / double($dbu)}]]
}

proc region {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# ============================================================================
# North: clocks, resets and APB
# ============================================================================

# clk enters beside the PLL keep-out, with the core reset next to it.
place_pin -pin_name clk -layer M5 -location [list [expr {$ko_x0 - 2.0}] $die_y1] -force_to_die_boundary
set_io_pin_constraint -pin_names [ports rst_n] -region [region top [expr {$ko_x0 - 8.0}] [expr {$ko_x0 - 3.0}]]
set_io_pin_constraint -pin_names [ports apb_* pclk presetn] -region [region top $core_x0 [expr {$ko_x0 - 10.0}]]

# ============================================================================
# West: source and motion estimation streams
# ============================================================================

lassign [macro_span y {u_src_buf0 u_src_buf1}] src_y0 src_y1
lassign [macro_span y {u_pred_buf0 u_pred_buf1}] me_y0 me_y1
set_io_pin_constraint -pin_names [ports src_*] -region [region left $src_y0 $src_y1]
set_io_pin_constraint -pin_names [ports me_*] -region [region left $me_y0 $me_y1]

# ============================================================================
# East: decision stream and bit feedback
# ============================================================================

# The decision pins face the stall register in the middle of the east
# edge, and the bit reports the rate estimator below it.
set east_y0 $core_y0
set east_y1 [expr {$ko_y0 - 2.0}]
set middle  [expr {$east_y0 + 0.55 * ($east_y1 - $east_y0)}]
set_io_pin_constraint -pin_names [ports dec_*] -region [region right [expr {$middle - 15.0}] [expr {$middle + 15.0}]]
set_io_pin_constraint -pin_names [ports bits_*] -region [region right [expr {$middle - 30.0}] [expr {$middle - 17.0}]]

# ============================================================================
# South: scan
# ============================================================================

# East of the SRAMs, so that no scan wire crosses them
lassign [macro_span x {u_line_buf u_map0 u_map1}] sram_x0 sram_x1
set south_x0 [expr {min($sram_x1 + 2.0, $core_x1 - 10.0)}]
set_io_pin_constraint -pin_names [ports scan_*] -region [region bottom $south_x0 $core_x1]
