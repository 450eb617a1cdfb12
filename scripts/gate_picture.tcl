# ----------------------------------------------------------------------------
# gate_picture.tcl  Clock gates and their sinks as line list
# ----------------------------------------------------------------------------

read_db $::env(MDU_PICTURE_ODB)
set block [ord::get_db_block]
set dbu   [expr {double([$block getDbUnitsPerMicron])}]
set out   [open $::env(MDU_GATE_LINES) w]

proc box {rect} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {[$rect xMin] / $dbu}] [expr {[$rect yMin] / $dbu}] \
    [expr {[$rect xMax] / $dbu}] [expr {[$rect yMax] / $dbu}]]
}

proc center {rect} {
  global dbu
  return [list [expr {([$rect xMin] + [$rect xMax]) / (2 * $dbu)}] \
    [expr {([$rect yMin] + [$rect yMax]) / (2 * $dbu)}]]
}

# ============================================================================
# Outline and macros
# ============================================================================

puts $out "die [box [$block getDieArea]]"
puts $out "core [box [$block getCoreArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [lindex [split [$inst getName] .] 0] [box [$inst getBBox]]"
  }
}

# ============================================================================
# Sinks of each gate
# ============================================================================

# Clock pins below a net
proc sinks {net} {
  set found   {}
  set pending [list $net]
  set seen    [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend found $iterm
      }
    }
  }
  return $found
}

# A clone keeps its stall gate's name with a _cloneN suffix, so it joins
# that gate's group. Any other gate that clocks a macro is an SRAM gate.
set groups [dict create sram {gates 0 sinks 0 length 0.0 longest 0.0}]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set name  [string map {\\ {}} [$inst getName]]
  set found [sinks [[$inst findITerm GCLK] getNet]]
  if {[regexp {^u_stall\.gen_gate\[([0-9]+)\]\.u_gate\.u_cell(_clone[0-9]+)?$} $name -> number]} {
    set group stall_$number
  } elseif {[llength $found] && [[[lindex $found 0] getInst] isBlock]} {
    set group sram
  } else {
    set group other
  }
  if {![dict exists $groups $group]} {
    dict set groups $group {gates 0 sinks 0 length 0.0 longest 0.0}
  }
  dict with groups $group {
    incr gates
  }

  # Gate and its lines
  lassign [center [$inst getBBox]] x y
  puts $out [format "gate %s %.3f %.3f" $group $x $y]
  foreach iterm $found {
    lassign [$iterm getAvgXY] placed sink_x sink_y
    if {$placed} {
      set sink_x [expr {$sink_x / $dbu}]
      set sink_y [expr {$sink_y / $dbu}]
    } else {
      lassign [center [[$iterm getInst] getBBox]] sink_x sink_y
    }
    puts $out [format "line %s %.3f %.3f %.3f %.3f" $group $x $y $sink_x $sink_y]

    # Manhattan, as clock wires run
    set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
    dict with groups $group {
      incr sinks
      set length  [expr {$length + $distance}]
      set longest [expr {max($longest, $distance)}]
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

# The SRAM group is listed even when empty, as in older releases the macro
# clock pins hang on plain buffers.
set order [lsort -dictionary [lsearch -all -inline -glob [dict keys $groups] stall_*]]
lappend order sram
if {[dict exists $groups other]} {
  lappend order other
}
puts [format "%-10s %6s %6s %10s %10s" group gates sinks "mean um" "max um"]
set total 0
foreach group $order {
  dict with groups $group {
    set mean    [expr {$sinks ? [format %.1f [expr {$length / $sinks}]] : "-"}]
    set longest [expr {$sinks ? [format %.1f $longest] : "-"}]
    puts $out "group $group $gates $sinks $mean $longest"
    puts [format "%-10s %6d %6d %10s %10s" $group $gates $sinks $mean $longest]
    incr total $gates
  }
}

close $out
puts "gate_picture: $total gates to $::env(MDU_GATE_LINES)"
