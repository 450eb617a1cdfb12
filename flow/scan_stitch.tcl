# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location after placement
# ----------------------------------------------------------------------------

set block [ord::get_db_block]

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

# The driving output pin or port of a net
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

# Port that a net comes from, through buffers, inverters and clock gates.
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

# A first synchronizer stage takes its D from another clock domain or
# from an asynchronous reset port, directly or through an inverter.
proc first_stage {inst clock} {
  set net [[$inst findITerm D] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    if {[string match *dbBTerm $driver]} {
      return [expr {[$driver getName] in $::env(MDU_ASYNC_PORTS)}]
    }
    set source [$driver getInst]
    if {[string match SDF* [[$source getMaster] getName]]} {
      return [expr {[source_port [[$source findITerm CLK] getNet]] ne $clock}]
    }
    set net [single_input_net $source]
  }
  return 0
}

proc location {inst axis} {
  set box [$inst getBBox]
  if {$axis eq "x"} {
    return [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc by_location {axis insts} {
  set keyed [lmap inst $insts {list [location $inst $axis] [$inst getName] $inst}]
  return [lmap item [lsort -integer -index 0 [lsort -index 1 $keyed]] {lindex $item 2}]
}

# ============================================================================
# Scan flops by clock
# ============================================================================

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [source_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}
foreach clock [dict keys $domains] {
  if {$clock ni {clk pclk}} {
    utl::error FLW 903 "[llength [dict get $domains $clock]] scan flops are clocked from '$clock'"
  }
}

# ============================================================================
# Chain order
# ============================================================================

# Chains 0 to 6 take the clk flops in seven strips of equal count from
# west to east. Each runs north along the western half of its strip and
# back south along the eastern half, so both ends lie near the scan pins.
# Chain 7 takes the pclk flops.
proc strip_order {insts} {
  set by_x  [by_location x $insts]
  set half  [expr {[llength $by_x] / 2}]
  set west  [by_location y [lrange $by_x 0 [expr {$half - 1}]]]
  set east  [by_location y [lrange $by_x $half end]]
  return [concat $west [lreverse $east]]
}

set chains {}
set core_flops [by_location x [dict get $domains clk]]
set count      [llength $core_flops]
for {set i 0} {$i < $::env(MDU_CORE_CHAINS)} {incr i} {
  set first [expr {$i * $count / $::env(MDU_CORE_CHAINS)}]
  set last  [expr {($i + 1) * $count / $::env(MDU_CORE_CHAINS) - 1}]
  lappend chains [list clk [strip_order [lrange $core_flops $first $last]]]
}
lappend chains [list pclk [strip_order [dict get $domains pclk]]]

# ============================================================================
# Stitching
# ============================================================================

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net   [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_qn"]
    $iterm connect $net
  }
  return $net
}

# A tie cell left without a load is removed with its net.
proc drop_tie {net} {
  set driver [net_driver $net]
  if {$driver eq "NULL" || ![string match *dbITerm $driver]} return
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} return
  set inst [$driver getInst]
  if {[string match TIE* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

set index 0
foreach chain $chains {
  lassign $chain clock flops

  # A chain must not end on a synchronizer's first stage, which would
  # then feed the scan output as well as its second stage.
  set tail [expr {[llength $flops] - 1}]
  while {$tail > 0 && [first_stage [lindex $flops $tail] $clock]} {
    incr tail -1
  }
  set flops [concat [lreplace $flops $tail $tail] [list [lindex $flops $tail]]]

  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan output low. The port, or the output buffer in
  # front of it, is moved from the tie to the last flop.
  set port [$block findBTerm "scan_out\[$index\]"]
  set net  [$port getNet]
  set driver [net_driver $net]
  if {$driver ne "NULL" && [string match *dbITerm $driver] && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set old    [single_input_net $buffer]
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $previous
      }
    }
  } else {
    set old $net
    $port disconnect
    $port connect $previous
  }
  if {$old ne "NULL"} {
    drop_tie $old
  }

  puts [format "Scan chain %d: %s, %d flops" $index $clock [llength $flops]]
  incr index
}
