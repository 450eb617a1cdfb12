# ----------------------------------------------------------------------------
# eco_lib.tcl  Extraction and routing of changed nets on a routed block
# ----------------------------------------------------------------------------

# Procedures shared by the clock trim at the end of detailed routing
# (flow/route_clock.tcl) and the timing repair ahead of filler placement
# (flow/eco.tcl). ORFS sources its hooks inside a procedure; procedures are
# global wherever they are defined.

# ============================================================================
# Parasitics
# ============================================================================

# The kit has one set of extraction rules, so both corners read the same
# parasitics, as sign-off's do. Extraction runs in a session of its own,
# because it drops the router's patches from the database in memory.
proc eco_extract {odb spef log} {
  exec env MDU_EXTRACT_ODB=$odb MDU_EXTRACT_SPEF=$spef \
    openroad -no_init -no_splash -exit flow/extract.tcl >& $log
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# ============================================================================
# Routing of the changed nets
# ============================================================================

# Two fixed shapes are never checked against each other, so a held net
# with a shape over a changed cell on one of that cell's layers is routed
# again instead.
proc meets_changed_cell {changed_cells square layer xl yl xh yh} {
  for {set x [expr {$xl / $square}]} {$x <= $xh / $square} {incr x} {
    for {set y [expr {$yl / $square}]} {$y <= $yh / $square} {incr y} {
      if {![dict exists $changed_cells $x,$y]} {
        continue
      }
      foreach cell [dict get $changed_cells $x,$y] {
        lassign $cell cxl cyl cxh cyh layers
        if {$xl <= $cxh && $xh >= $cxl && $yl <= $cyh && $yh >= $cyl && $layer in $layers} {
          return 1
        }
      }
    }
  }
  return 0
}

# The path iterator leaves out the router's patches, which sit in the
# wire as rectangles relative to the last point.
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

# Legalizes the cells that are new or changed against the instance list
# taken before the edits, and routes again the nets on them. The stem
# names the messages and the reports.
proc eco_route {before stem} {
  set block [ord::get_db_block]
  # Unchanged cells stay where they are while new and resized ones are
  # legalized.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before $name]} {
      continue
    }
    if {[lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Changed nets
  # Each changed cell is listed under the 10 um squares it covers, widened
  # by the spacing of the layers its pins and obstructions use. The layer
  # above them counts too, since its pins are reached from there.
  set tech   [ord::get_db_tech]
  set square [expr {10 * [$block getDbUnitsPerMicron]}]
  set changed_cells [dict create]
  set changed_nets  [dict create]
  set changed_insts 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    set now [list [$master getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed_insts
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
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
  # Wires of the changed nets
  foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  global_connect
  global_route -end_incremental

  # Held nets
  # The router checks and repairs every routed net in each tile of the die,
  # and on the routed block its first pass alone took over an hour. Every
  # other routed net is therefore held as a special net for the route, its
  # shapes copied into special wiring that the router takes as fixed. Its
  # own wire is detached meanwhile, because the router deletes the wires of
  # special nets, and its guides are deleted, because on a special net they
  # stop the router (DRT-0218). Held nets are never router nets, so their
  # pins cannot stop it for want of an access point (DRT-1231).

  # Hold or release every other routed net
  set path_itr  [odb::dbWirePathItr]
  set path      [odb::dbWirePath]
  set path_item [odb::dbWirePathShape]
  set via_boxes [dict create]
  set held      [dict create]
  set held_guides [dict create]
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
            set meets [expr {$meets || [meets_changed_cell $changed_cells $square $layer \
              [expr {$x + $bxl}] [expr {$y + $byl}] [expr {$x + $bxh}] [expr {$y + $byh}]]}]
          }
        } else {
          lappend rects [$shape getTechLayer] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    foreach {layer box} $rects {
      set meets [expr {$meets || [meets_changed_cell $changed_cells $square [$layer getName] {*}$box]}]
    }
    if {$meets} {
      odb::dbWire_destroy $wire
      dict set changed_nets [$net getName] $net
      incr released
      continue
    }

    set special [odb::dbSWire_create $net ROUTED]
    foreach {layer box} $rects {
      odb::dbSBox_create $special $layer {*}$box STRIPE
    }
    foreach {via x y} $vias {
      odb::dbSBox_create $special $via $x $y STRIPE
    }
    $wire detach
    dict set held_guides $net [lmap guide [$net getGuides] {
      list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    $net setSpecial
    dict set held $net $wire
  }
  puts "$stem: $changed_insts instances new, resized or moved, [dict size $changed_nets] nets\
    routed again ($released of them beside changed cells), [dict size $held] held"

  # Nets routed again
  set file [open $::env(REPORTS_DIR)/${stem}_nets.rpt w]
  puts $file [join [lsort [dict keys $changed_nets]] "\n"]
  close $file

  # Detailed routing
  # The routed block's stored access points crash the router when it writes
  # its own back (SIGSEGV in dbITerm::setAccessPoint), so they are cleared.
  # Pin access is then found again only for cells on the nets to route.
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

  set drc_report $::env(REPORTS_DIR)/${stem}_drc.rpt
  detailed_route -output_drc $drc_report -verbose 1

  # Held nets back on their own wires and guides, so that the database
  # this writes is as a route stage leaves it: the incremental global route
  # of the next stage starts from the guides in the database.
  dict for {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
    foreach guide [dict get $held_guides $net] {
      lassign $guide layer via_layer box congested jumper connected
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
  }

  # The router's report covers every shape of the routed nets, and only
  # those, since held shapes are not checked against each other.
  set file [open $drc_report]
  set violations [regexp -all {violation type} [read $file]]
  close $file
  puts "$stem: $violations routing violations on the changed nets"
  if {$violations > 0} {
    error "$stem: detailed routing left $violations violations, see $drc_report"
  }
  if {![design_is_routed]} {
    error "$stem: nets left without wires after the route"
  }
}

# Master and place of every cell, against which eco_route finds the changes
proc eco_instances {} {
  set instances [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set instances [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $instances
}
