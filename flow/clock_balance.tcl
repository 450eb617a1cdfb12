# ----------------------------------------------------------------------------
# clock_balance.tcl  Clock arrival trim on the routed block's parasitics
# ----------------------------------------------------------------------------

# Sourced by route_clock.tcl on the routed block, with the extracted
# parasitics read for both corners. The tree builder balances on estimated
# wires. On the routed block some branches come out later than the rest
# and some gated branches earlier: in release 2.0's first routed build, a
# trunk net whose leaves lie on both sides of a predictor buffer took
# 20 ps of wire delay against 9 ps estimated, and the spread at SS rose
# from 58.6 ps on the tree database to 67.6 ps.
#
# The late arrival at SS of every register and SRAM clock pin of clk is
# measured, and a window of MDU_ECO_CLOCK_SPREAD ps is set below the latest
# pin. A pin earlier than the window gets a delay cell in front of the
# highest branch above it whose pins are all early, or in front of the pin
# itself, provided the latest pin below stays in the window. The cell is
# placed beside the branch. A branch once delayed is not changed again,
# since its new nets have no extracted wires until the stage routes them.
# Each change is printed, and the hold and setup repair that follows sees
# the new arrivals once the block is extracted again.
#
# Late branches are left as they are. Sizing up the trunk buffer above the
# late leaves gained 7 ps on the extracted wires, but the net above it is
# then routed again, and on release 2.0's routed block that moved an SRAM
# clock on the same net 5 ps later at FF and took its inputs' hold from
# 9.1 ps to 4.4 ps, under the 5 ps the block leaves to the top.

# ORFS sources its hooks inside a procedure, so the settings that the
# procedures below share are global.
#
# The delay cell, of the tree's own threshold voltage. It added 17.6 ps at
# SS in front of a stall gate clone.
set ::balance_delay_cell BUFx2_ASAP7_75t_SL
# Assumed delay at SS, used only to keep a change inside the window; each
# round measures the real effect.
set ::balance_cell_delay 18.0
# A branch whose latest pin is less than this above the window's low edge
# counts as early as a whole.
set ::balance_early_band 6.0

# Latest arrival of the rising edge of the clock at a pin, in ps. With
# both corners loaded, the latest is the slow corner's.
proc balance_latency {pin_name clock} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    return ""
  }
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] || $name ne $clock} {
      continue
    }
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# The tree below the clock port: each buffer or clock gate is a node with
# its input pin, parent node and children, each register or SRAM clock pin
# a sink with its parent node. A cell without an output net (the tree
# builder's dummy loads) is neither. Nodes are listed parents first.
proc balance_tree {block clock} {
  set nodes [dict create]
  set sinks [dict create]
  set pending [list [list [[$block findBTerm $clock] getNet] ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst   [$iterm getInst]
      set master [[$inst getMaster] getName]
      set name   [$inst getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
        if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set output ""
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
            set output [$candidate getNet]
          }
        }
        if {$output eq ""} {
          continue
        }
        dict set nodes $name [dict create inst $inst input $iterm parent $parent children {}]
        if {$parent ne ""} {
          dict set nodes $parent children \
            [linsert [dict get $nodes $parent children] end [list node $name]]
        }
        lappend pending [list $output $name]
      } else {
        set pin "$name/[[$iterm getMTerm] getName]"
        dict set sinks $pin [dict create iterm $iterm parent $parent]
        if {$parent ne ""} {
          dict set nodes $parent children \
            [linsert [dict get $nodes $parent children] end [list sink $pin]]
        }
      }
    }
  }
  return [list $nodes $sinks]
}

# Late arrival of every sink that has one
proc balance_latencies {sinks clock} {
  sta::find_timing
  set latencies [dict create]
  dict for {pin sink} $sinks {
    set time [balance_latency $pin $clock]
    if {$time ne ""} {
      dict set latencies $pin $time
    }
  }
  return $latencies
}

# Earliest and latest sink below each node
proc balance_bounds {nodes latencies} {
  set bounds [dict create]
  foreach name [lreverse [dict keys $nodes]] {
    set low ""
    set high ""
    foreach child [dict get $nodes $name children] {
      lassign $child kind key
      if {$kind eq "sink" && [dict exists $latencies $key]} {
        set child_low  [dict get $latencies $key]
        set child_high $child_low
      } elseif {$kind eq "node" && [dict exists $bounds $key]} {
        lassign [dict get $bounds $key] child_low child_high
      } else {
        continue
      }
      if {$low eq "" || $child_low < $low} {
        set low $child_low
      }
      if {$high eq "" || $child_high > $high} {
        set high $child_high
      }
    }
    if {$low ne ""} {
      dict set bounds $name [list $low $high]
    }
  }
  return $bounds
}

# Low, high and mean of the latencies, in ps
proc balance_range {latencies} {
  set values [dict values $latencies]
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
               [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
}

# Spread of the clock's sinks at SS, in ps
proc balance_spread {clock} {
  lassign [balance_tree [ord::get_db_block] $clock] nodes sinks
  set range [balance_range [balance_latencies $sinks $clock]]
  if {![llength $range]} {
    error "clock balance: no clock arrival found at the $clock sinks"
  }
  lassign $range low high
  return [expr {$high - $low}]
}

# A buffer between a pin and its net, placed at the pin's cell
proc balance_insert {block iterm cell index} {
  set inst   [$iterm getInst]
  set net    [$iterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] "clock_balance_$index"]
  set output [odb::dbNet_create $block "clock_balance_net_$index"]
  $output setSigType CLOCK
  $iterm disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm connect $output
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# True when a node lies at or below one of the given nodes
proc balance_below {nodes name marks} {
  while {$name ne ""} {
    if {[dict exists $marks $name]} {
      return 1
    }
    set name [dict get $nodes $name parent]
  }
  return 0
}

proc balance_clock_tree {clock goal rounds} {
  global balance_delay_cell balance_cell_delay balance_early_band
  set block [ord::get_db_block]
  set inserted 0
  set delayed  [dict create]
  for {set round 0} {1} {incr round} {
    lassign [balance_tree $block $clock] nodes sinks
    set latencies [balance_latencies $sinks $clock]
    set range [balance_range $latencies]
    if {![llength $range]} {
      error "clock balance: no clock arrival found at the $clock sinks"
    }
    lassign $range low high mean
    puts [format "clock balance: round %d, %d sinks, %.1f to %.1f ps at SS, spread %.1f ps, mean %.1f ps" \
      $round [dict size $latencies] $low $high [expr {$high - $low}] $mean]
    if {$high - $low <= $goal || $round == $rounds} {
      break
    }
    set window_low  [expr {$high - $goal}]
    set window_high $high
    set bounds [balance_bounds $nodes $latencies]
    set changes 0

    # Early pins: a delay cell in front of the highest branch that is
    # early as a whole, or in front of the pin
    set early [dict create]
    dict for {pin time} $latencies {
      if {$time >= $window_low || $time + $balance_cell_delay > $window_high} {
        continue
      }
      set parent [dict get $sinks $pin parent]
      if {[balance_below $nodes $parent $delayed]} {
        continue
      }
      set target [list sink $pin]
      set name $parent
      while {$name ne ""} {
        lassign [dict get $bounds $name] node_low node_high
        if {$node_high >= $window_low + $balance_early_band || $node_high + $balance_cell_delay > $window_high} {
          break
        }
        set target [list node $name]
        set name [dict get $nodes $name parent]
      }
      dict set early $target 1
    }
    foreach target [dict keys $early] {
      lassign $target kind key
      if {$kind eq "node"} {
        set iterm [dict get $nodes $key input]
        lassign [dict get $bounds $key] node_low node_high
        dict set delayed $key 1
      } else {
        set iterm [dict get $sinks $key iterm]
        set node_low  [dict get $latencies $key]
        set node_high $node_low
      }
      set buffer [balance_insert $block $iterm $balance_delay_cell $inserted]
      if {$kind eq "sink"} {
        dict set delayed [$buffer getName] 1
      }
      puts [format "clock balance: %s before %s, its pins %.1f to %.1f ps" \
        [$buffer getName] $key $node_low $node_high]
      incr inserted
      incr changes
    }
    if {!$changes} {
      puts "clock balance: no branch can be moved inside the window"
      break
    }
  }
  puts "clock balance: $inserted delay cells inserted"
  return $inserted
}
