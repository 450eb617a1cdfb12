# ----------------------------------------------------------------------------
# power_clock_cells.tcl  Clock network and unit of every placed cell
# ----------------------------------------------------------------------------

# Usage, from the project's root:
#   MDU_POWER_ODB=<final.odb> MDU_POWER_OUT=<cells.tsv> \
#     openroad -no_init -no_splash -exit scripts/power_clock_cells.tcl
# The parent of a clock cell, flop or SRAM pin is the clock cell or port
# that drives its clock pin.

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set odb [setting MDU_POWER_ODB build/mdu/qpstep/final.odb]
set out [setting MDU_POWER_OUT build/power/cells.tsv]

read_db $odb
set block [ord::get_db_block]

proc plain {name} {
  string map {\\ {}} $name
}

proc is_buffer {master} {
  regexp {^(BUF|INV|HB|CKINV)} $master
}

proc is_flop {master} {
  regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc has_loads {net} {
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

proc unit_of_name {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
    return $unit
  }
  # Registers of the top level itself
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*(\[[0-9]+\])*\$_[A-Z0-9_]+$} $name]} {
    return mdu
  }
  return ""
}

# ============================================================================
# Clock network
# ============================================================================

# Regions: "tree" above the stall gates, "leaf:<gate>" under a gate (the
# gate named without its clone suffix), and "pclk". A buffer whose output
# drives nothing is one of the tree builder's dummy loads.
set rows      {}
set seen      [dict create]
set flop_inst [dict create]
set pending   {}
foreach {port region} {clk tree pclk pclk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [list [$bterm getNet] $region port:$port]
  }
}

while {[llength $pending]} {
  lassign [lindex $pending end] net region parent
  set pending [lrange $pending 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst   [$iterm getInst]
    set name   [plain [$inst getName]]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[$inst isBlock]} {
      lappend rows [list sram_pin $name/$pin $master pin $region $parent]
      continue
    }
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    if {[string match ICG* $master]} {
      regsub {_clone[0-9]+$} $name "" gate
      lappend rows [list clock $name $master gate $region $parent]
      lappend pending [list [output_net $inst] leaf:$gate $name]
    } elseif {[is_buffer $master]} {
      set next [output_net $inst]
      lappend rows [list clock $name $master [expr {[has_loads $next] ? "buffer" : "load"}] $region $parent]
      if {$next ne "NULL"} {
        lappend pending [list $next $region $name]
      }
    } elseif {[is_flop $master]} {
      lappend rows [list flop $name $master flop $region $parent]
      dict set flop_inst $name $inst
    } else {
      lappend rows [list clock $name $master logic $region $parent]
    }
  }
}

# ============================================================================
# Units of the other cells
# ============================================================================

# A cell whose name carries no hierarchy takes the unit of the net it
# drives when that net's name has one. Else it takes the unit that most of
# its loads belong to, else that of its drivers, in passes until nothing
# changes.
set unit  [dict create]
set cells {}
set srams {}
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  if {[$inst isBlock]} {
    lappend srams $name [[$inst getMaster] getName]
    dict set unit $name [unit_of_name $name]
    continue
  }
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP} || [dict exists $seen $name]} continue
  lappend cells $inst
  set own [unit_of_name $name]
  if {$own eq "" && [set net [output_net $inst]] ne "NULL"} {
    set own [unit_of_name [plain [$net getName]]]
  }
  if {$own ne ""} {
    dict set unit $name $own
  }
}
set voters $cells
foreach row $rows {
  lassign $row kind name
  if {$kind ne "flop"} continue
  if {[set own [unit_of_name $name]] ne ""} {
    dict set unit $name $own
  } else {
    lappend voters [dict get $flop_inst $name]
  }
}

proc vote {names} {
  global unit
  set count [dict create]
  foreach name $names {
    if {[dict exists $unit $name]} {
      dict incr count [dict get $unit $name]
    }
  }
  set best ""
  set most 0
  foreach candidate [lsort [dict keys $count]] {
    if {[dict get $count $candidate] > $most} {
      set best $candidate
      set most [dict get $count $candidate]
    }
  }
  return $best
}

# Neighbours once, then the passes
set loads   [dict create]
set drivers [dict create]
foreach inst $voters {
  set name [plain [$inst getName]]
  if {[dict exists $unit $name]} continue
  set sinks   {}
  set sources {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          lappend sinks [plain [[$other getInst] getName]]
        }
      }
    } elseif {[set driver [$net getFirstOutput]] ne "NULL"} {
      lappend sources [plain [[$driver getInst] getName]]
    }
  }
  dict set loads $name $sinks
  dict set drivers $name $sources
}

set open [dict keys $loads]
for {set pass 0} {$pass < 100 && [llength $open]} {incr pass} {
  set found {}
  set left  {}
  foreach name $open {
    set guess [vote [dict get $loads $name]]
    if {$guess eq ""} {
      set guess [vote [dict get $drivers $name]]
    }
    if {$guess eq ""} {
      lappend left $name
    } else {
      lappend found $name $guess
    }
  }
  if {![llength $found]} break
  foreach {name guess} $found {
    dict set unit $name $guess
  }
  set open $left
}

# ============================================================================
# Output
# ============================================================================

proc unit_or_dash {name} {
  global unit
  if {[dict exists $unit $name] && [dict get $unit $name] ne ""} {
    return [dict get $unit $name]
  }
  return -
}

file mkdir [file dirname $out]
set stream [open $out w]
puts $stream [join {kind instance master role region parent unit} \t]
foreach row $rows {
  puts $stream [join [list {*}$row [unit_or_dash [lindex $row 1]]] \t]
}
foreach {name master} $srams {
  puts $stream [join [list sram $name $master sram - - [unit_or_dash $name]] \t]
}
foreach inst $cells {
  set name [plain [$inst getName]]
  puts $stream [join [list cell $name [[$inst getMaster] getName] cell - - [unit_or_dash $name]] \t]
}
close $stream
puts "power_clock_cells: [llength $rows] clock rows, [llength $cells] other cells, [llength $open] without a unit after $pass passes"
