# ----------------------------------------------------------------------------
# check_floorplan.tcl  Floorplan and scan targets of a placed mdu
# ----------------------------------------------------------------------------

# Usage, through ORFS's 'run' target so that the flow's settings are set:
#   MDU_FLOORPLAN_ODB  database after the floorplan, for the utilization
#   MDU_PLACED_ODB     placed database, for everything else
#   MDU_SELFTEST=1     moves one src pin to the east edge first, and passes
#                      only if the pin check then fails, and then damages
#                      a fresh copy once for each spare rule, which must
#                      then fail

set failures {}
set selftest [expr {[info exists ::env(MDU_SELFTEST)] && $::env(MDU_SELFTEST)}]

proc result {ok item detail} {
  global failures
  puts [format "%-4s %-16s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
  if {!$ok} {
    lappend failures $item
  }
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Input net of a cell with one signal input, or NULL
proc single_input_net {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    return NULL
  }
  return [[lindex $inputs 0] getNet]
}

proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Port that drives a net through buffers, inverters and clock gates.
# A clock net has thousands of pins, so each net is traced only once.
proc source_port {net} {
  if {![info exists ::source_ports($net)]} {
    set ::source_ports($net) [trace_source $net]
  }
  return $::source_ports($net)
}

proc trace_source {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return ""
    }
    if {[string match *dbBTerm $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [single_input_net $inst]
    }
  }
  return ""
}

# Scan inputs and scan output ports reached from a net through buffers
proc scan_loads {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_loads [$output getNet]]
        }
      }
    }
  }
  return $found
}

# ============================================================================
# Utilization at the floorplan
# ============================================================================

set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(MDU_FLOORPLAN_ODB)
set block [[$floorplan getChip] getBlock]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set area  0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_area   [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $area / $core_area}]
result [expr {abs($utilization - $::env(MDU_UTILIZATION)) <= 2.0}] "utilization" \
  [format "%.2f%% of %.0f um2 (cells, taps and macros), target %s%% +-2" $utilization $core_area $::env(MDU_UTILIZATION)]
odb::dbDatabase_destroy $floorplan

# ============================================================================
# Placed database
# ============================================================================

read_db $::env(MDU_PLACED_ODB)
set db    [ord::get_db]
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

if {$selftest} {
  set pin [lindex [[$block findBTerm "src_data\[0\]"] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set height [$box getDY]
  set width  [$box getDX]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer [expr {[$die xMax] - $width}] [$die yMin] [$die xMax] [expr {[$die yMin] + $height}]
  puts "Self-test: src_data\[0\] moved to the east edge"
}

# ============================================================================
# Outline
# ============================================================================

set ratio [expr {double([$core dy]) / [$core dx]}]
result [expr {abs($ratio - $::env(MDU_ASPECT)) <= 0.02 * $::env(MDU_ASPECT)}] "outline" \
  [format "core %.3f x %.3f um, height/width %.3f, target %s upright" [um [$core dx]] [um [$core dy]] $ratio $::env(MDU_ASPECT)]

# ============================================================================
# PLL keep-out
# ============================================================================

set keepout [expr {round($::env(MDU_PLL_KEEPOUT) * [$block getDbUnitsPerMicron])}]
set ko_x0   [expr {[$die xMax] - $keepout}]
set ko_y0   [expr {[$die yMax] - $keepout}]

proc covers {box x0 y0 x1 y1} {
  return [expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}]
}
proc overlaps {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set hard 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [$blockage getBBox] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
    set hard 1
  }
}
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[covers [$obstruction getBBox] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
set missing {}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $blocked} {
    lappend missing $layer
  }
}
result [expr {$hard && $missing eq ""}] "keepout_blocked" \
  "hard placement blockage $hard, routing blockages missing on {$missing}"

# Layer of a routed segment on M1 to M5 that enters the box, or ""
proc wire_inside {wire x0 y0 x1 y1} {
  if {$wire eq "NULL"} {
    return ""
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set last {}
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode != $::odb::dbWireDecoder_POINT && $opcode != $::odb::dbWireDecoder_POINT_EXT} {
      set last {}
      continue
    }
    set layer [$decoder getLayer]
    set point [lrange [$decoder getPoint] 0 1]
    if {$last ne "" && [$layer getRoutingLevel] <= 5} {
      lassign $last lx ly
      lassign $point px py
      if {min($lx, $px) < $x1 && max($lx, $px) > $x0 && min($ly, $py) < $y1 && max($ly, $py) > $y0} {
        return [$layer getName]
      }
    }
    set last $point
  }
  return ""
}

set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
    lappend intruders [$inst getName]
  }
}
foreach row [$block getRows] {
  if {[overlaps [$row getBBox] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
    lappend intruders [$row getName]
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] <= 5 && [overlaps $box $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
        lappend intruders [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getRoutingLevel] <= 5 && [overlaps $box $ko_x0 $ko_y0 [$die xMax] [$die yMax]]} {
        lappend intruders "[$net getName] on [[$box getTechLayer] getName]"
        break
      }
    }
  }
  set layer [wire_inside [$net getWire] $ko_x0 $ko_y0 [$die xMax] [$die yMax]]
  if {$layer ne ""} {
    lappend intruders "[$net getName] on $layer"
  }
}
result [expr {$intruders eq ""}] "keepout_empty" \
  "[llength $intruders] cells, rows, pins or M1-M5 wires inside [lrange $intruders 0 4]"

# ============================================================================
# Pin edges
# ============================================================================

set edges {
  src_*    west
  me_*     west
  dec_*    east
  bits_*   east
  apb_*    north
  clk      north
  pclk     north
  rst_n    north
  presetn  north
  scan_*   south
}
set misplaced {}
set unplaced  {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern edge} $edges {
    if {[string match $pattern $name]} {
      set expected $edge
      break
    }
  }
  set box [$bterm getBBox]
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend unplaced $name
    continue
  }
  set side [expr {[$box xMin] <= [$die xMin] ? "west" :
                  [$box xMax] >= [$die xMax] ? "east" :
                  [$box yMax] >= [$die yMax] ? "north" :
                  [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$side ne $expected} {
    lappend misplaced "$name:$side"
  }
}
result [expr {$misplaced eq "" && $unplaced eq ""}] "pin_edges" \
  "[llength $misplaced] on a wrong edge [lrange $misplaced 0 4], [llength $unplaced] unplaced"

set clock_box [[$block findBTerm clk] getBBox]
set gap [um [expr {$ko_x0 - [$clock_box xMax]}]]
result [expr {$gap >= 0 && $gap <= 5.0}] "clock_pin" [format "clk %.3f um west of the keep-out" $gap]

# ============================================================================
# Macros
# ============================================================================

# Pins face east (the core) when every signal pin lies on the east side.
proc pins_facing {inst} {
  set box [$inst getBBox]
  set east 0
  set other 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    if {[$pin xMax] >= [$box xMax] - 50} {
      incr east
    } else {
      incr other
    }
  }
  return [expr {$other == 0 && $east > 0 ? "east" : "mixed"}]
}

foreach {names edge} {{u_line_buf u_map0 u_map1} south {u_src_buf0 u_src_buf1 u_pred_buf0 u_pred_buf1} west} {
  foreach name $names {
    set inst [$block findInst $name.u_macro]
    if {$inst eq "NULL"} {
      result 0 "macro" "$name.u_macro missing"
      continue
    }
    set box [$inst getBBox]
    set inside [covers $core [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set facing [pins_facing $inst]
    set fixed  [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}]
    result [expr {$inside && $facing eq "east" && $fixed}] "macro" \
      [format "%-20s %s at %.3f %.3f, pins %s, inside core %d" [$inst getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $facing $inside]
  }
}

set south {}
foreach name {u_line_buf u_map0 u_map1} {
  lappend south [[[$block findInst $name.u_macro] getBBox] yMin]
}
result [expr {[lsort -unique $south] eq [list [$core yMin]]}] "sram_row" "256x128 SRAMs side by side on the south edge of the core"

set west_src  [[[$block findInst u_src_buf0.u_macro] getBBox] xMin]
set west_pred [[[$block findInst u_pred_buf0.u_macro] getBBox] xMin]
set src_y     [[[$block findInst u_src_buf0.u_macro] getBBox] yMin]
set pred_y    [[[$block findInst u_pred_buf0.u_macro] getBBox] yMin]
result [expr {$west_src == [$core xMin] && $west_pred == [$core xMin] && $src_y > $pred_y}] "register_files" \
  "on the west edge, source buffers north of the predictor buffers"

# ============================================================================
# Layers
# ============================================================================

set tech   [$db getTech]
set lowest [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set top    [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
result [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $lowest >= 1}] "signal_layers" \
  "flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set high {}
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > $top) || ($supply && [[$box getTechLayer] getName] ne "M9")} {
        lappend high [$bterm getName]
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_POINT && [[$decoder getLayer] getRoutingLevel] > $top} {
      lappend high [$net getName]
      break
    }
  }
}
result [expr {$high eq ""}] "pin_layers" "signal pins and wires up to M7, supply pins on M9: [llength $high] off [lrange $high 0 4]"

# ============================================================================
# Scan
# ============================================================================

# Spare flops stay off the chains until an ECO joins them, and the spare
# rules below hold every one of their inputs tied.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend scan_flops $inst
  }
}
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
result [expr {$plain eq ""}] "full_scan" "[llength $scan_flops] scan flops, [llength $plain] plain flops"

set chained [dict create]
set lengths {}
set chain_ok 1
set notes {}
for {set index 0} {$index < $::env(MDU_CORE_CHAINS) + 1} {incr index} {
  set port   [$block findBTerm "scan_in\[$index\]"]
  set net    [$port getNet]
  set length 0
  set clocks {}
  set last   ""
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend notes "chain $index breaks after [llength $loads] loads at $length"
      set chain_ok 0
      break
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm $load]} {
      if {[$load getName] ne "scan_out\[$index\]"} {
        lappend notes "chain $index ends at [$load getName]"
        set chain_ok 0
      }
      break
    }
    set inst [$load getInst]
    if {[dict exists $chained [$inst getName]]} {
      lappend notes "chain $index loops at [$inst getName]"
      set chain_ok 0
      break
    }
    dict set chained [$inst getName] $index
    lappend clocks [source_port [[$inst findITerm CLK] getNet]]
    set last $inst
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  set expected [expr {$index < $::env(MDU_CORE_CHAINS) ? "clk" : "pclk"}]
  if {[lsort -unique $clocks] ne [list $expected]} {
    lappend notes "chain $index clocks {[lsort -unique $clocks]}"
    set chain_ok 0
  }
  if {$last ne ""} {
    set first_stage 0
    set net [[$last findITerm D] getNet]
    while {$net ne "NULL"} {
      set driver [net_driver $net]
      if {$driver eq "NULL"} break
      if {[string match *dbBTerm $driver]} {
        set first_stage [expr {[$driver getName] in $::env(MDU_ASYNC_PORTS)}]
        break
      }
      set source [$driver getInst]
      if {[string match SDF* [[$source getMaster] getName]]} {
        set first_stage [expr {[source_port [[$source findITerm CLK] getNet]] ne $expected}]
        break
      }
      set net [single_input_net $source]
    }
    if {$first_stage} {
      lappend notes "chain $index ends on the synchronizer stage [$last getName]"
      set chain_ok 0
    }
  }
  lappend lengths $length
}
result $chain_ok "chains" "[expr {$::env(MDU_CORE_CHAINS) + 1}] chains of [join $lengths { }] flops [join $notes {; }]"

set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {$spread <= 1}] "chain_balance" "clk chains differ by $spread flops"

set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
result [expr {$unchained == 0}] "chain_cover" "$unchained scan flops on no chain"

set stray {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  if {[string match spare_* [$inst getName]]} continue
  if {[source_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend stray [$inst getName]
  }
}
result [expr {$stray eq ""}] "scan_enable" "[llength $stray] flops or clock gates with SE off scan_en [lrange $stray 0 4]"

# ============================================================================
# Spare cells
# ============================================================================

source flow/spare_cells.tcl

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spare cells of a block by kind, each {inst x y}
proc spare_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^spare_\d+_\d+_([A-Z0-9]+)_\d+$} [$inst getName] -> kind]} {
      dict lappend cells $kind [list $inst {*}[box_center [$inst getBBox]]]
    }
  }
  return $cells
}

# Largest Manhattan distance from the rows, sampled about every micron,
# to the nearest of the given points, as {distance x y}
proc farthest_point {block points} {
  set dbu  [$block getDbUnitsPerMicron]
  set step $dbu
  set flat [concat {*}$points]
  set worst {0 0 0}
  set last_y ""
  foreach row [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$last_y ne "" && $y - $last_y < $step && $y != $last_y} continue
    set last_y $y
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
      set best ""
      foreach {px py} $flat {
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
        }
      }
      if {$best eq "" || $best > [lindex $worst 0]} {
        set worst [list [expr {$best eq "" ? 1e12 : $best}] $x $y]
      }
    }
  }
  return $worst
}

# Each rule as {ok item detail}. Rules can be picked by name.
proc spare_rules {block {only {}}} {
  set dbu      [$block getDbUnitsPerMicron]
  set cells    [spare_cells $block]
  set islands  [expr {$::spare_columns * $::spare_rows}]
  set expected [dict create]
  foreach {cell count} $::spare_mix {
    dict set expected [spare_kind $cell] [list $cell [expr {$count * $islands}]]
  }
  dict set expected [spare_kind $::spare_tie_cell] [list $::spare_tie_cell [expr {$::spare_ties * $islands}]]
  set results {}

  if {$only eq "" || "spare_count" in $only} {
    set wrong {}
    set total 0
    dict for {kind entry} $expected {
      lassign $entry cell count
      set found [expr {[dict exists $cells $kind] ? [llength [dict get $cells $kind]] : 0}]
      set masters [expr {$found ? [lsort -unique [lmap item [dict get $cells $kind] {[[lindex $item 0] getMaster] getName}]] : {}}]
      if {$found != $count || ($found && $masters ne [list $cell])} {
        lappend wrong "$kind $found of $count"
      }
      incr total $found
    }
    foreach kind [dict keys $cells] {
      if {![dict exists $expected $kind]} {
        lappend wrong "$kind unknown"
      }
    }
    set held 0
    dict for {kind items} $cells {
      foreach item $items {
        set inst [lindex $item 0]
        if {[$inst isDoNotTouch] && [$inst getPlacementStatus] in {FIRM LOCKED FIXED}} {
          incr held
        }
      }
    }
    lappend results [list [expr {$wrong eq "" && $held == $total}] spare_count \
      "$total cells in $islands islands, $held fixed and dont_touch, off the mix: [lrange $wrong 0 4]"]
  }

  if {$only eq "" || "spare_distance" in $only} {
    set goal  [expr {$::env(MDU_SPARE_DISTANCE) * $dbu}]
    set worst_all {0 0 0 -}
    set over {}
    dict for {kind entry} $expected {
      if {$kind eq [spare_kind $::spare_tie_cell]} continue
      set points [expr {[dict exists $cells $kind] ? [lmap item [dict get $cells $kind] {lrange $item 1 2}] : {}}]
      lassign [farthest_point $block $points] distance x y
      if {$distance > [lindex $worst_all 0]} {
        set worst_all [list $distance $x $y $kind]
      }
      if {$distance > $goal} {
        lappend over [format "%s %.1f um at %.1f %.1f" $kind [expr {$distance / double($dbu)}] \
                        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
    }
    lappend results [list [expr {$over eq ""}] spare_distance \
      [format "farthest row point %.1f um from a spare of its kind (%s at %.1f %.1f), goal %s um %s" \
         [expr {[lindex $worst_all 0] / double($dbu)}] [lindex $worst_all 3] \
         [expr {[lindex $worst_all 1] / double($dbu)}] [expr {[lindex $worst_all 2] / double($dbu)}] \
         $::env(MDU_SPARE_DISTANCE) [lrange $over 0 2]]]
  }

  if {$only eq "" || "spare_places" in $only} {
    set inside {}
    # The stage reserves the stall register's corner where global placement
    # leaves the register, and legalization then moves it, so its clearance
    # is held here less 1 um.
    set legalized [expr {round(1.0 * $dbu)}]
    set areas {}
    foreach area [spare_reserved_areas $block] {
      lassign $area name x0 y0 x1 y1
      if {$name eq "stall register"} {
        set area [list $name [expr {$x0 + $legalized}] [expr {$y0 + $legalized}] \
                             [expr {$x1 - $legalized}] [expr {$y1 - $legalized}]]
      }
      lappend areas $area
    }
    dict for {kind items} $cells {
      foreach item $items {
        set box [[lindex $item 0] getBBox]
        foreach area $areas {
          lassign $area name x0 y0 x1 y1
          if {[overlaps $box $x0 $y0 $x1 $y1]} {
            lappend inside "[[lindex $item 0] getName] in $name"
          }
        }
      }
    }
    lappend results [list [expr {$inside eq ""}] spare_places \
      "[llength $inside] spare cells in the keep-out, a macro halo or a reserved channel [lrange $inside 0 2]"]
  }

  # A spare whose output drives a net is in use, and an unused one has
  # every input on a net driven by a tie cell alone.
  if {$only eq "" || "spare_inputs" in $only || "spare_outputs" in $only} {
    set used  {}
    set loose {}
    set tie_kind [spare_kind $::spare_tie_cell]
    dict for {kind items} $cells {
      if {$kind eq $tie_kind} continue
      foreach item $items {
        set inst [lindex $item 0]
        set driving 0
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set driving 1
          }
        }
        if {$driving} {
          lappend used [$inst getName]
          continue
        }
        foreach iterm [$inst getITerms] {
          if {![$iterm isInputSignal]} continue
          set net [$iterm getNet]
          set drivers {}
          if {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
            foreach pin [$net getITerms] {
              if {[$pin isOutputSignal]} {
                lappend drivers [[[$pin getInst] getMaster] getName]
              }
            }
          }
          set tied [expr {[llength $drivers] == 1 && [string match TIE* [lindex $drivers 0]]}]
          if {!$tied} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
          }
        }
      }
    }
    set allowed [expr {[info exists ::env(MDU_SPARES_USED)] ? $::env(MDU_SPARES_USED) : 0}]
    if {$only eq "" || "spare_inputs" in $only} {
      lappend results [list [expr {$loose eq ""}] spare_inputs \
        "[llength $loose] inputs of unused spares not tied [lrange $loose 0 2]"]
    }
    if {$only eq "" || "spare_outputs" in $only} {
      lappend results [list [expr {[llength $used] <= $allowed}] spare_outputs \
        "[llength $used] spares drive a net, $allowed may [lrange $used 0 2]"]
    }
  }
  return $results
}

foreach rule [spare_rules $block] {
  result {*}$rule
}

# A spare and its nets lose dont_touch, so that a damage can edit them
proc spare_release {block name} {
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  return $inst
}

# Each damage goes into a fresh copy of the placed database, and the rule
# it aims at must fail there.
proc spare_selftest {rule damage} {
  set copy [odb::dbDatabase_create]
  odb::read_db $copy $::env(MDU_PLACED_ODB)
  set block [[$copy getChip] getBlock]
  apply [list {block} $damage] $block
  set failed 0
  foreach item [spare_rules $block [list $rule]] {
    lassign $item ok name detail
    if {$name eq $rule && !$ok} {
      set failed 1
      puts "Self-test: $rule fails as it must: $detail"
    }
  }
  odb::dbDatabase_destroy $copy
  return $failed
}

set spare_damages {
  spare_count {
    odb::dbInst_destroy [spare_release $block spare_2_4_XOR2_0]
  }
  spare_distance {
    foreach island {1_3 2_3 3_3 1_4 2_4 3_4 1_5 2_5 3_5} {
      odb::dbInst_destroy [spare_release $block spare_${island}_XNOR2_0]
    }
  }
  spare_places {
    set macro [[$block findInst u_map0.u_macro] getBBox]
    set inst [spare_release $block spare_1_1_NAND2_0]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[$macro xMax] + 540}] [expr {[$macro yMin] + 27000}]
  }
  spare_inputs {
    [[spare_release $block spare_2_4_NOR2_0] findITerm A] disconnect
  }
  spare_outputs {
    set net [odb::dbNet_create $block spare_selftest_net]
    spare_release $block spare_2_4_INV_0
    spare_release $block spare_2_4_INV_1
    [[$block findInst spare_2_4_INV_0] findITerm Y] connect $net
    [[$block findInst spare_2_4_INV_1] findITerm A] disconnect
    [[$block findInst spare_2_4_INV_1] findITerm A] connect $net
  }
}

# ============================================================================
# Verdict
# ============================================================================

if {$selftest} {
  set caught 1
  if {"pin_edges" in $failures} {
    puts "Self-test: the moved pin failed pin_edges, as it must"
  } else {
    puts "Self-test: the moved pin was not caught"
    set caught 0
  }
  foreach {rule damage} $spare_damages {
    if {![spare_selftest $rule $damage]} {
      puts "Self-test: $rule was not caught"
      set caught 0
    }
  }
  exit [expr {$caught ? 0 : 1}]
}
if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failed: [join $failures {, }]"
  exit 1
}
puts "check_floorplan: all passed"
