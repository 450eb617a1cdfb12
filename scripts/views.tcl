# ----------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed mdu block
# ----------------------------------------------------------------------------

# With several corners loaded a timing model takes the slow clock-to-output
# into the fast view too, so each corner's model has a session of its own.

set odb       $::env(MDU_VIEW_ODB)
set out       $::env(MDU_VIEW_OUT)
set step      $::env(MDU_VIEW_STEP)
set flow_home $::env(MDU_FLOW_HOME)
set platform  $flow_home/platforms/asap7
set work      $out/work

source $platform/liberty_suppressions.tcl

# Libraries of each corner, as the flow prints them
set libraries [dict create]
set listing [open $work/libraries.txt]
foreach line [split [read $listing] \n] {
  if {[regexp {^(SLOW|FAST)_LIB_FILES: (.+)$} $line -> corner files]} {
    dict set libraries [string tolower $corner] $files
  }
}
close $listing
foreach corner {slow fast} {
  if {![dict exists $libraries $corner]} {
    error "views.tcl: $work/libraries.txt gives no libraries for $corner"
  }
}

proc read_parasitics {corners} {
  global out
  if {[llength $corners] == 1} {
    read_spef $out/mdu_$corners.spef
  } else {
    foreach corner $corners {
      read_spef -corner $corner $out/mdu_$corner.spef
    }
  }
}

# ============================================================================
# Layout session
# ============================================================================

if {$step eq "layout"} {
  foreach library [dict get $libraries slow] {
    read_liberty $library
  }
  read_db $odb
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]

  # Netlist without fill, taps and decaps, as the flow writes it. The
  # flow's helpers name its report folder when they are sourced.
  set ::env(REPORTS_DIR) $work
  source $flow_home/scripts/util.tcl
  write_verilog -remove_cells [find_physical_only_masters] $out/mdu.v

  # Abstract
  write_abstract_lef -bloat_occupied_layers $work/mdu_abstract.lef

  # The abstract obstructs every occupied layer over the whole die. Where
  # the floorplan obstructs a layer over its placement blockage, the PLL
  # keep-out, that layer is opened there again, so that the PLL may use
  # M1 to M5 over the corner.
  set keepouts {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set opened [dict create]
  foreach obstruction [$block getObstructions] {
    set box  [$obstruction getBBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$rect in $keepouts} {
      dict lappend opened [[$box getTechLayer] getName] $rect
    }
  }
  if {![dict size $opened]} {
    error "views.tcl: the database has no keep-out with routing obstructions"
  }

  # Pieces of a rectangle outside a cut, in database units
  proc subtract {rect cut} {
    lassign $rect x0 y0 x1 y1
    lassign $cut  cx0 cy0 cx1 cy1
    if {$cx0 >= $x1 || $cx1 <= $x0 || $cy0 >= $y1 || $cy1 <= $y0} {
      return [list $rect]
    }
    set pieces {}
    if {$cy0 > $y0} { lappend pieces [list $x0 $y0 $x1 $cy0] }
    if {$cy1 < $y1} { lappend pieces [list $x0 $cy1 $x1 $y1] }
    set ylo [expr {max($y0, $cy0)}]
    set yhi [expr {min($y1, $cy1)}]
    if {$cx0 > $x0} { lappend pieces [list $x0 $ylo $cx0 $yhi] }
    if {$cx1 < $x1} { lappend pieces [list $cx1 $ylo $x1 $yhi] }
    return $pieces
  }

  set abstract [open $work/mdu_abstract.lef r]
  set lef      [open $out/mdu.lef w]
  set in_obs   0
  set layer    ""
  set cut      {}
  while {[gets $abstract line] >= 0} {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    } elseif {$in_obs && [dict exists $opened $layer] &&
              [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
      set pieces [list [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]]
      foreach keepout [dict get $opened $layer] {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $keepout}]]
      }
      foreach piece $pieces {
        set microns [lmap value $piece {string trimright [string trimright [format %.3f [expr {double($value) / $dbu}]] 0] .}]
        puts $lef "${indent}RECT  [join $microns] ;"
      }
      dict set cut $layer 1
      continue
    }
    puts $lef $line
  }
  close $abstract
  close $lef
  set missing {}
  foreach layer [dict keys $opened] {
    if {![dict exists $cut $layer]} {
      lappend missing $layer
    }
  }
  if {[llength $missing]} {
    error "views.tcl: the abstract has no obstruction to open on $missing"
  }
  puts "views: keep-out opened on [lsort [dict keys $cut]]"
  exit 0
}

# ============================================================================
# Constraints session
# ============================================================================

# The port budgets count from the register nearest the mean clock arrival
# at every corner, as in the flow, so both corners are loaded with their
# parasitics ahead of the SDC.
if {$step eq "sdc"} {
  set mode $::env(MDU_VIEW_MODE)
  define_corners slow fast
  foreach corner {slow fast} {
    foreach library [dict get $libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
  read_db $odb
  read_parasitics {slow fast}
  set ::clock_tree_built 1
  read_sdc constraints/$mode.sdc
  write_sdc -no_timestamp $out/mdu_$mode.sdc

  # The timing model would count the ports' driving cells into its arcs,
  # the clock ports' into every one, so it is written from a copy without
  # them. The port budgets and loads go too, since every figure of the
  # model is taken at the pin.
  if {$mode eq "func"} {
    set written [open $out/mdu_$mode.sdc r]
    set text    [string map [list "\\\n" " "] [read $written]]
    close $written
    set model [open $work/mdu_${mode}_model.sdc w]
    foreach line [split $text \n] {
      if {![regexp {^\s*set_(driving_cell|load|input_delay|output_delay) } $line]} {
        puts $model $line
      }
    }
    close $model
  }
  exit 0
}

# ============================================================================
# Timing model session
# ============================================================================

if {$step eq "model"} {
  set corner $::env(MDU_VIEW_CORNER)
  foreach library [dict get $libraries $corner] {
    read_liberty $library
  }
  read_db $odb
  read_parasitics $corner
  read_sdc $work/mdu_func_model.sdc

  # write_timing_model sets the derates aside while it times the block,
  # and its clock-to-output arcs take the latest delay only. Its Liberty is
  # kept as the template of both views, and every figure in it is timed
  # again below with the derates applied.
  set template $work/mdu_${corner}_model.lib
  write_timing_model -library_name mdu_$corner $template

  # Types other than checks, clock-to-output and the tree would keep the
  # model's figures, so they stop the run.
  set known {setup_rising setup_falling hold_rising hold_falling rising_edge falling_edge
             min_clock_tree_path max_clock_tree_path}
  set listing [open $template r]
  set unknown {}
  foreach {- type} [regexp -all -inline {timing_type : (\S+);} [read $listing]] {
    if {$type ni $known} {
      lappend unknown $type
    }
  }
  close $listing
  if {[llength $unknown]} {
    error "views.tcl: the model has arcs of type [lsort -unique $unknown], which are not retimed"
  }

  proc ps {seconds} {
    return [expr {$seconds * 1e12}]
  }

  proc merge {name key value side} {
    upvar $name figures
    if {[dict exists $figures $key]} {
      set value [tcl::mathfunc::$side $value [dict get $figures $key]]
    }
    dict set figures $key $value
  }

  proc source_pin {clock} {
    return [get_full_name [lindex [$clock sources] 0]]
  }

  # Clock tree
  # Both views take the earliest and latest register clock pin of each edge.
  sta::redirect_string_begin
  report_clock_latency -include_internal_latency -digits 5
  set report [sta::redirect_string_end]
  set late  [dict create]
  set clock ""
  foreach line [split $report \n] {
    if {[regexp {^Clock (\S+)} $line -> clock]} continue
    if {[regexp {^(rise|fall) -> } $line -> edge]} continue
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} $line -> min max]} {
      set pin [source_pin [get_clocks $clock]]
      dict set late [list $pin "" min_clock_tree_path $edge] $min
      dict set late [list $pin "" max_clock_tree_path $edge] $max
    }
  }
  set early $late

  # Clock to output
  # Latest and earliest arrival at the pin after the launching edge, each
  # over every register and clock tree path that reaches it
  foreach port [all_outputs] {
    set name   [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    foreach edge {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $edge $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> clock mark]} continue
          set launch [expr {$mark eq "^" ? "rise" : "fall"}]
          set delay  [ps [expr {[$path arrival] - [[sta::find_clock $clock] time $launch]}]]
          set type   [expr {$mark eq "^" ? "rising_edge" : "falling_edge"}]
          set key    [list $name [source_pin [get_clocks $clock]] $type $edge]
          if {$side eq "max"} {
            merge late $key $delay max
          } else {
            merge early $key $delay min
          }
        }
        $paths finish
      }
    }
  }

  # Setup and hold at the inputs
  # As in the model, the data inputs arrive at 0 ps, and each check that
  # an input reaches gives a margin at the pin. The largest margin for
  # each capturing clock edge is the arc, the same in both views. The
  # arrival is given a virtual clock, since the timer checks no path
  # without one at a register.
  set inputs [all_inputs -no_clocks]
  create_clock -name pin_arrival -period 1000
  set_input_delay 0 -clock pin_arrival $inputs
  foreach port $inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max \
                          -group_path_count 1000000 -endpoint_path_count 1] {
        set capture [$path_end target_clk_edge]
        if {$capture eq "NULL"} continue
        set side   [$path_end min_max]
        set data   [ps [[$path_end path] arrival]]
        set tree   [ps [$path_end target_clk_delay]]
        set check  [ps [$path_end margin]]
        set margin [expr {$side eq "max" ? $data - $tree + $check : $tree - $data + $check}]
        set kind   [expr {$side eq "max" ? "setup" : "hold"}]
        set type   [expr {[$capture transition] eq "^" ? "${kind}_rising" : "${kind}_falling"}]
        set key    [list $name [source_pin [$capture clock]] $type $edge]
        merge late  $key $margin max
        merge early $key $margin max
      }
    }
  }

  # Views
  # The template is copied with each figure written over the model's. A
  # clock-to-output table is shifted by the difference at the pin's own
  # load, so that the driver's slope over load is kept.
  proc write_view {template path library figures} {
    set in      [open $template r]
    set view    [open $path w]
    set counts  [dict create]
    set missing {}
    set pin     ""
    set load    0.0
    set related ""
    set type    ""
    set table   ""
    set index   {}
    while {[gets $in line] >= 0} {
      if {[regexp {^library \(\S+\) \{} $line]} {
        set line "library ($library) \{"
      } elseif {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
        set load 0.0
      } elseif {[regexp {^\s*capacitance : (\S+);} $line -> load]} {
      } elseif {[regexp {^\s*timing\(\) \{} $line]} {
        set related ""
        set type    ""
      } elseif {[regexp {^\s*related_pin : "([^"]+)";} $line -> related]} {
      } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
        dict incr counts $type
      } elseif {[regexp {^\s*(\w+)\(\w+\) \{} $line -> table]} {
        set index {}
      } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> values]} {
        set index [lmap value [split $values ,] {string trim $value}]
      } elseif {[regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values]} {
        if {[regexp {^(rise|fall)_constraint$} $table -> edge] || [regexp {^cell_(rise|fall)$} $table -> edge]} {
          set key [list $pin $related $type $edge]
          if {![dict exists $figures $key]} {
            lappend missing $key
          } else {
            set values [lmap value [split $values ,] {string trim $value}]
            set figure [dict get $figures $key]
            if {[llength $values] == 1} {
              set values [list $figure]
            } else {
              set segment 0
              while {$segment < [llength $index] - 2 && [lindex $index $segment+1] <= $load} {
                incr segment
              }
              set x0 [lindex $index $segment]
              set x1 [lindex $index $segment+1]
              set y0 [lindex $values $segment]
              set y1 [lindex $values $segment+1]
              set shift [expr {$figure - ($y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0))}]
              set values [lmap value $values {expr {$value + $shift}}]
            }
            set line "${indent}values(\"[join [lmap value $values {format %.5f $value}] ,]\");"
          }
        }
      }
      puts $view $line
    }
    close $in
    close $view
    if {[llength $missing]} {
      error "views.tcl: no figure for [llength $missing] arcs of $path, such as [lrange $missing 0 3]"
    }
    puts "views: $path [join [lmap {type count} $counts {string cat "$type $count"}] {, }]"
  }

  write_view $template $out/mdu_$corner.lib         mdu_$corner         $late
  write_view $template $out/mdu_${corner}_early.lib mdu_${corner}_early $early
  exit 0
}

error "views.tcl: unknown MDU_VIEW_STEP '$step'"
