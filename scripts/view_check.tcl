# ----------------------------------------------------------------------------
# view_check.tcl  Block sessions behind view_check.py
# ----------------------------------------------------------------------------

set step $::env(MDU_VIEW_CHECK_STEP)
set out  [open $::env(MDU_VIEW_CHECK_OUT) w]

proc rect {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ============================================================================
# Pins
# ============================================================================

# Outline, keep-out and macros come from the floorplan, the pins from the
# final database, since the floorplan places only clk and the supplies.
if {$step eq "pins"} {
  read_db $::env(MDU_VIEW_CHECK_FLOORPLAN_ODB)
  set block [ord::get_db_block]
  puts $out [list dbu [$block getDbUnitsPerMicron]]
  puts $out [list die {*}[rect [$block getDieArea]]]
  foreach blockage [$block getBlockages] {
    puts $out [list keepout {*}[rect [$blockage getBBox]]]
  }
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    puts $out [list obstruction [[$box getTechLayer] getName] {*}[rect $box]]
  }
  foreach name {u_src_buf0 u_src_buf1 u_pred_buf0 u_pred_buf1} {
    puts $out [list macro $name {*}[rect [[$block findInst $name.u_macro] getBBox]]]
  }

  set final [odb::dbDatabase_create]
  odb::read_db $final $::env(MDU_VIEW_CHECK_ODB)
  foreach bterm [[[$final getChip] getBlock] getBTerms] {
    set boxes {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] {*}[rect $box]]
      }
    }
    puts $out [list pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] $boxes]
  }
  close $out
  exit 0
}

# ============================================================================
# Timing
# ============================================================================

# The block is timed as its Liberty is written: the constraints' derates,
# early and late, the ports without drivers or loads, the extracted
# parasitics. Every figure is taken from the pin's own edge, so the port
# budgets and the uncertainty drop out.
if {$step eq "timing"} {
  source $::env(MDU_PLATFORM_DIR)/liberty_suppressions.tcl
  foreach library $::env(MDU_VIEW_CHECK_LIBS) {
    read_liberty $library
  }
  read_db $::env(MDU_VIEW_CHECK_ODB)
  read_spef $::env(MDU_VIEW_CHECK_SPEF)
  read_sdc $::env(MDU_VIEW_CHECK_SDC)

  # Pessimism removal credits each path by the clock path it shares with
  # the port budget's reference register, so it is turned off. The path
  # with the least slack is then the one with the largest figure at the
  # pin.
  set sta_crpr_enabled 0

  # Parasitics
  # Drivers without parasitics, and those of them that drive a load. A
  # driver whose net is annotated in part counts as loaded.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set bare    0
  set loaded  {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (\S+) } $line -> section]} continue
    set name [string trim $line]
    if {$name eq ""} continue
    if {$section ne "unannotated"} {
      lappend loaded $name
      continue
    }
    incr bare
    set pin  [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [[sta::sta_to_db_pin $pin] getNet]
    } elseif {$port ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
    } else {
      error "view_check.tcl: no driver $name"
    }
    set loads 0
    if {$net ne "NULL"} {
      set loads [expr {[llength [$net getBTerms]] - ($port ne "")}]
      foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
      }
    }
    if {$loads} {
      lappend loaded $name
    }
  }
  if {$section eq ""} {
    error "view_check.tcl: unreadable parasitic annotation report"
  }
  puts $out [list parasitics [llength [get_nets -hierarchical *]] $bare $loaded]

  set listing [open $::env(MDU_VIEW_CHECK_PORTS)]
  set ports [split [string trim [read $listing]] \n]
  close $listing

  proc ps {seconds} {
    return [format %.5f [expr {$seconds * 1e12}]]
  }

  proc edge_name {mark} {
    return [expr {$mark eq "^" ? "rise" : "fall"}]
  }

  # Clock tree
  # The earliest and latest register clock pin of each clock and edge
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set clock ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> early late]} {
      puts $out [list clock $clock $edge $early $late]
    }
  }

  # Setup and hold at the inputs
  # Within one capture clock the path with the least slack from a port is
  # the one with the largest setup or hold at the pin, since the port's
  # budget and the uncertainty are the same for every path.
  foreach port $ports {
    if {[get_property [get_ports $port] direction] ne "input"} continue
    foreach edge {rise fall} {
      foreach side {max min} {
        set kind [expr {$side eq "max" ? "setup" : "hold"}]
        set found 0
        foreach path_end [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side \
                            -group_path_count 4 -endpoint_path_count 1] {
          if {![$path_end is_check]} continue
          set data   [$path_end path]
          set delay  [expr {[$data arrival] - [[$data start_path] arrival]}]
          set clock  [$path_end target_clk_delay]
          set margin [expr {$side eq "max" ? $delay - $clock + [$path_end margin]
                                           : $clock - $delay + [$path_end margin]}]
          set capture [$path_end target_clk_edge]
          set related [get_full_name [lindex [[$capture clock] sources] 0]]
          puts $out [list $kind $port $edge $related [edge_name [$capture transition]] [ps $margin] \
                       [get_full_name [$data pin]]]
          set found 1
        }
        if {!$found} {
          puts $out [list $kind $port $edge - - - -]
        }
      }
    }
  }

  # Clock to output
  # The latest and earliest arrival at the port after the launching edge
  foreach port $ports {
    if {[get_property [get_ports $port] direction] ne "output"} continue
    foreach edge {rise fall} {
      foreach side {max min} {
        set found 0
        foreach path_end [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side \
                            -group_path_count 4 -endpoint_path_count 4] {
          set data [$path_end path]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$data tag] -> name mark]} continue
          set launch [get_clocks $name]
          set offset [expr {$mark eq "^" ? 0.0 : [get_property $launch period] / 2.0}]
          set delay  [expr {[$data arrival] - [sta::time_ui_sta $offset]}]
          set related [get_full_name [lindex [$launch sources] 0]]
          puts $out [list output $port $edge $related [edge_name $mark] $side [ps $delay]]
          set found 1
        }
        if {!$found} {
          puts $out [list output $port $edge - - $side -]
        }
      }
    }
  }
  close $out
  exit 0
}

error "view_check.tcl: unknown MDU_VIEW_CHECK_STEP '$step'"
