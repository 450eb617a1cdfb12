# ----------------------------------------------------------------------------
# edit.tcl  Functional patch placed and routed in the released layout
# ----------------------------------------------------------------------------

read_db $::env(MDU_ECO_BASE_ODB)
set db     [ord::get_db]
set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set report $::env(REPORTS_DIR)/eco_edit

# Released placement, against which the fill step counts its fillers
set file [open $::env(RESULTS_DIR)/eco_base_cells.txt w]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  puts $file [list [$inst getName] [[$inst getMaster] getName] [[$inst getMaster] getType] \
    [$inst getOrient] {*}[$inst getLocation] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
close $file

remove_fillers

# ============================================================================
# Netlist
# ============================================================================

set added   {}
set touched [dict create]
set sinks   {}

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] $net
  }
}

proc find_net {kind args} {
  switch $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [lindex $args 0]]
      }
    }
    pin {
      lassign $args name pin
      set inst [$::block findInst $name]
      if {$inst eq "NULL"} {
        error "eco: $name is not in the layout"
      }
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "${name}_$pin"]
        [$inst findITerm $pin] connect $net
      }
    }
    port {
      set net [[$::block findBTerm [lindex $args 0]] getNet]
    }
    default {
      error "eco: a constant input is not handled ($kind $args)"
    }
  }
  touch $net
  return $net
}

proc eco_cell {name master} {
  set cell [$::db findMaster $master]
  if {$cell eq "NULL"} {
    error "eco: no master $master"
  }
  odb::dbInst_create $::block $cell $name
  lappend ::added $name
}

proc eco_connect {name pin args} {
  [[$::block findInst $name] findITerm $pin] connect [find_net {*}$args]
}

proc eco_sink {name pin args} {
  set iterm [[$::block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net {*}$args]
  lappend ::sinks [$old getName]
}

source $::env(MDU_ECO_PATCH)

# Dead gates
# Every net that lost its last load takes its driver with it, back to
# registers, macros and nets that still have loads. Registers are kept, so
# the clock tree and the scan chains stay as they are. Nets are queued by
# name, because one can be queued again after it has been destroyed.
proc removable {inst} {
  set master [$inst getMaster]
  return [expr {[$master getType] eq "CORE" && ![regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]}]
}

set removed {}
set queue $sinks
while {[llength $queue] > 0} {
  set net   [$block findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    touch $net
    continue
  }
  set gone 1
  foreach inst $drivers {
    if {![removable $inst]} {
      set gone 0
      continue
    }
    foreach iterm [$inst getITerms] {
      set input [$iterm getNet]
      if {[$iterm isInputSignal] && $input ne "NULL" && ![$input isSpecial]} {
        lappend queue [$input getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {$gone} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  } else {
    touch $net
  }
}

# Nets that lost a pin to a removed gate and still have others
foreach name [dict keys $touched] {
  if {[$block findNet $name] eq "NULL"} {
    dict unset touched $name
  }
}

set file [open $report.cells w]
foreach name $added {
  puts $file "added $name [[[$block findInst $name] getMaster] getName]"
}
foreach cell $removed {
  puts $file "removed [join $cell]"
}
close $file
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $sinks] register inputs rewired"

# ============================================================================
# Placement
# ============================================================================

# Each new cell starts at the mean of the pins that it connects to, taken
# over a few rounds, since new cells also connect to each other.
set new_insts [lmap name $added {$block findInst $name}]
set spot [dict create]
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $spot $neighbour]} {
          lassign [dict get $spot $neighbour] x y
        } elseif {[lsearch -exact $new_insts $neighbour] < 0} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      dict set spot $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $spot $inst]} {
    error "eco: [$inst getName] connects to nothing placed"
  }
  $inst setLocation {*}[dict get $spot $inst]
  $inst setPlacementStatus PLACED
}

# Only the new cells move
proc legalize {movable} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $movable $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

set movable [dict create]
foreach inst $new_insts {
  dict set movable $inst 1
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
legalize $movable

set distance 0
foreach inst $new_insts {
  lassign [dict get $spot $inst] x y
  lassign [center $inst] cx cy
  set distance [expr {max($distance, abs($cx - $x) + abs($cy - $y))}]
}
puts [format "eco: new cells legalized at most %.2f um from their start" \
  [expr {double($distance) / [$block getDbUnitsPerMicron]}]]

# ============================================================================
# Setup repair of the new cells
# ============================================================================

# The new select sits behind the clamp, and after the route sizing alone
# left the qp_clamped inputs 7 ps short. So the new cells are repaired here
# with buffering too, on placement estimates, which put these paths within
# 15 ps of extraction. Every released cell is dont_touch meanwhile, so only
# new cells change and only their nets are buffered. The resizer reports
# each change to the global router, which crashes unless an incremental
# route is open.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(MDU_ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
global_route -start_incremental

set present [dict create]
set untouched {}
foreach inst [$block getInsts] {
  dict set present [$inst getName] 1
  if {![dict exists $movable $inst] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouched $inst
  }
}
puts [format "eco: worst setup before repair %.2f ps" [sta::worst_slack -max]]
repair_timing -setup -setup_margin $::env(MDU_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
puts [format "eco: worst setup after repair %.2f ps, estimated" [sta::worst_slack -max]]
foreach inst $untouched {
  $inst setDoNotTouch 0
}

set file [open $report.cells a]
set repaired 0
foreach inst [$block getInsts] {
  if {![dict exists $present [$inst getName]]} {
    dict set movable $inst 1
    lappend new_insts $inst
    puts $file "repair [$inst getName] [[$inst getMaster] getName]"
    incr repaired
  }
}
close $file
puts "eco: $repaired cells added by the repair"
legalize $movable
global_route -end_incremental

# ============================================================================
# Changed nets
# ============================================================================

foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}

# Each new cell is listed under the 10 um squares it covers, widened by the
# spacing of the layers its pins and obstructions use and the layer above.
set square [expr {10 * [$block getDbUnitsPerMicron]}]
set changed_cells [dict create]
foreach inst $new_insts {
  set master [$inst getMaster]
  set layers [lmap box [$master getObstructions] {[$box getTechLayer] getName}]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend layers {*}[lmap box [$mpin getGeometry] {[$box getTechLayer] getName}]
    }
  }
  set top [tcl::mathfunc::max {*}[lmap layer $layers {[$tech findLayer $layer] getRoutingLevel}]]
  foreach layer [$tech getLayers] {
    set level [$layer getRoutingLevel]
    if {[$layer getType] eq "CUT"} {
      set level [[$layer getLowerLayer] getRoutingLevel]
    }
    if {$level > 0 && $level <= $top + 1} {
      lappend layers [$layer getName]
    }
  }
  set layers [lsort -unique $layers]
  set gap [tcl::mathfunc::max {*}[lmap layer $layers {[$tech findLayer $layer] getSpacing}]]
  set box [$inst getBBox]
  set outline [list [expr {[$box xMin] - $gap}] [expr {[$box yMin] - $gap}] \
                    [expr {[$box xMax] + $gap}] [expr {[$box yMax] + $gap}]]
  lassign $outline xl yl xh yh
  for {set x [expr {$xl / $square}]} {$x <= $xh / $square} {incr x} {
    for {set y [expr {$yl / $square}]} {$y <= $yh / $square} {incr y} {
      dict lappend changed_cells $x,$y [list {*}$outline $layers]
    }
  }
}

# ============================================================================
# Held nets
# ============================================================================

# The base's post-route stage stays frozen with the release, so its two
# procedures below are repeated here rather than shared.
#
# As in the base's post-route stage: every other routed net is made special
# for the route, its shapes copied into special wiring that the router
# takes as fixed, its own wire detached and its guides deleted. A net with
# a shape over a new cell, on that cell's layers, is routed again, since
# the router never checks two fixed shapes against each other.
proc meets_changed_cell {layer xl yl xh yh} {
  for {set x [expr {$xl / $::square}]} {$x <= $xh / $::square} {incr x} {
    for {set y [expr {$yl / $::square}]} {$y <= $yh / $::square} {incr y} {
      if {![dict exists $::changed_cells $x,$y]} {
        continue
      }
      foreach cell [dict get $::changed_cells $x,$y] {
        lassign $cell cxl cyl cxh cyh layers
        if {$xl <= $cxh && $xh >= $cxl && $yl <= $cyh && $yh >= $cyl && $layer in $layers} {
          return 1
        }
      }
    }
  }
  return 0
}

# The router's patches sit in the wire as rectangles relative to the last
# point, and the path iterator leaves them out.
proc wire_patches {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set patches {}
  while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$op == $::odb::dbWireDecoder_POINT} {
      lassign [$decoder getPoint] x y
    } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
      lassign [$decoder getPoint_ext] x y
    } elseif {$op == $::odb::dbWireDecoder_RECT} {
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}] dxl dyl dxh dyh
      lappend patches [$decoder getLayer] \
        [list [expr {$x + $dxl}] [expr {$y + $dyl}] [expr {$x + $dxh}] [expr {$y + $dyh}]]
    }
  }
  $decoder -delete
  return $patches
}

set path_itr  [odb::dbWirePathItr]
set path      [odb::dbWirePath]
set path_item [odb::dbWirePathShape]
set via_boxes [dict create]
set held      [dict create]
set released  0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set rects [wire_patches $wire]
  set vias {}
  set meets 0
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_item]} {
      set shape [$path_item cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        lappend vias $via $x $y
        if {![dict exists $via_boxes $via]} {
          dict set via_boxes $via [lmap box [$via getBoxes] {
            list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
          }]
        }
        foreach box [dict get $via_boxes $via] {
          lassign $box layer bxl byl bxh byh
          set meets [expr {$meets || [meets_changed_cell $layer \
            [expr {$x + $bxl}] [expr {$y + $byl}] [expr {$x + $bxh}] [expr {$y + $byh}]]}]
        }
      } else {
        lappend rects [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  foreach {layer box} $rects {
    set meets [expr {$meets || [meets_changed_cell [$layer getName] {*}$box]}]
  }
  if {$meets && ![dict exists $touched [$net getName]]} {
    dict set touched [$net getName] $net
    incr released
  } elseif {$meets} {
    continue
  } elseif {![dict exists $touched [$net getName]]} {
    dict set held $net [list $wire $rects $vias]
  }
}

# The released database keeps no routing guides, since the base's
# post-route stage deleted those of its held nets, and an incremental
# global route gives guides only to nets whose pins changed. The nets to
# route lose their wires first, and the global router, which passes over
# routed nets, then gives each of them guides.
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route

dict for {net held_wire} $held {
  lassign $held_wire wire rects vias
  set special [odb::dbSWire_create $net ROUTED]
  foreach {layer box} $rects {
    odb::dbSBox_create $special $layer {*}$box STRIPE
  }
  foreach {via x y} $vias {
    odb::dbSBox_create $special $via $x $y STRIPE
  }
  $wire detach
  $net clearGuides
  $net setSpecial
  dict set held $net $wire
}
puts "eco: [dict size $touched] nets routed again ($released of them beside new cells), [dict size $held] held"

set file [open $report.nets w]
puts $file [join [lsort [dict keys $touched]] "\n"]
close $file

# ============================================================================
# Detailed routing
# ============================================================================

# The stored access points crash the router when it writes its own back,
# so they are cleared and found again for the cells of the routed nets.
set pin_patterns [expr {[tcl::mathfunc::max {*}[lmap inst [$block getInsts] {$inst getPinAccessIdx}]] + 1}]
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index < $pin_patterns} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach inst [$block getInsts] {
  $inst setPinAccessIdx -1
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

detailed_route -output_drc $report.drc -verbose 1

dict for {net wire} $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

set file [open $report.drc]
set violations [regexp -all {violation type} [read $file]]
close $file
puts "eco: $violations routing violations on the changed nets"
if {$violations > 0} {
  error "eco: detailed routing left $violations violations, see $report.drc"
}
if {![design_is_routed -verbose]} {
  write_db $::env(RESULTS_DIR)/5_2_route-failed.odb
  error "eco: nets left without wires after the route"
}

write_db $::env(RESULTS_DIR)/5_2_route.odb
