# ----------------------------------------------------------------------------
# eco_split.tcl  Load split of slow high-fanout nets on the routed block
# ----------------------------------------------------------------------------

# Sourced by the timing repair ahead of filler placement (flow/eco.tcl), on
# the routed block's extraction, inside its incremental global route.
#
# The placer's buffer trees leave some nets of 40 to 100 loads that the
# router spreads over 100 um or more of M2 to M4. Their wire alone then
# takes up to 70 ps at SS, and the slew that it gives costs the loads as
# much again, which no sizing of the driver mends. Each such net that lies
# on a path within the slack limit and whose slowest load sees more than
# the wire limit is split: its loads are cut into groups of at most the
# group limit, by halving the group along the longer side of its box, and
# each group gets a buffer of its own at its centre, driven by the old
# driver. Times are in ps.

proc eco_split_groups {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$dx >= $dy ? 1 : 2}]
  # Sorted by name first, so that equal coordinates keep one order
  set sorted [lsort -integer -index $index [lsort -dictionary -index 0 $items]]
  set half [expr {[llength $sorted] / 2}]
  return [concat [eco_split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [eco_split_groups [lrange $sorted $half end] $limit]]
}

# The pin's latest arrival at the slow corner, or "" where it has none
proc eco_split_arrival {pin edge} {
  set time [get_property $pin arrival_max_$edge]
  if {[string is double -strict $time] && abs($time) < 1e6} {
    return $time
  }
  return ""
}

proc eco_split_fanout {slack_limit wire_limit group_limit min_loads master} {
  set block  [ord::get_db_block]
  set buffer [lindex [get_lib_cells $master] 0]
  set picked {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] < $min_loads} {
      continue
    }
    set driver_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    set slack [get_property $driver_pin slack_max]
    if {![string is double -strict $slack] || $slack > $slack_limit} {
      continue
    }
    set wire 0
    foreach edge {rise fall} {
      set start [eco_split_arrival $driver_pin $edge]
      if {$start eq ""} {
        continue
      }
      foreach iterm $loads {
        set end [eco_split_arrival [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $edge]
        if {$end ne ""} {
          set wire [expr {max($wire, $end - $start)}]
        }
      }
    }
    if {$wire > $wire_limit} {
      lappend picked [list $net $loads $slack $wire]
    }
  }

  set added 0
  foreach entry $picked {
    lassign $entry net loads slack wire
    set name  [$net getName]
    set items [lmap iterm $loads {
      set box [[$iterm getInst] getBBox]
      list [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
    set groups [eco_split_groups $items $group_limit]
    set index 0
    foreach group $groups {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
      }
      set x [expr {round(double($sum_x) / [llength $group])}]
      set y [expr {round(double($sum_y) / [llength $group])}]
      set units [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer -net [get_nets $name] \
        -load_pins [get_pins [lmap item $group {lindex $item 0}]] \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name split_${name}_$index -net_name split_${name}_$index
      incr index
    }
    incr added $index
    puts [format "eco: %s, %d loads, slack %.2f ps, slowest load %.2f ps after the driver: %d buffers" \
      $name [llength $loads] $slack $wire $index]
  }
  puts "eco: [llength $picked] nets split with $added buffers"
  return $added
}
