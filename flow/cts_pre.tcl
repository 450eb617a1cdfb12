# ----------------------------------------------------------------------------
# cts_pre.tcl  Clock gate clones, wire estimate and SRAM clock gates
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ============================================================================
# Clock gate clones
# ============================================================================

# Each stall group has one clock gate in the netlist, in front of up to
# 8,000 flops. Behind a single gate the tree builder adds four levels that
# the free branch lacks, so gated flops were clocked about 300 ps after
# free ones. Each gate is cloned once for every group of at most
# MDU_GATE_SINKS of its flops, and each clone is placed at its group's
# center. The clones share the gate's clock, enable and test enable, so
# the builder balances each small gated branch against the free flops.
set sinks_per_gate $::env(MDU_GATE_SINKS)
set gate_master [[ord::get_db] findMaster $::env(MDU_GATE_CELL)]

# Halves a group of sinks across its longer side until each part holds
# at most the given number. Each sink is {iterm x y}.
proc split_sinks {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $members]
  set half   [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
                 [split_sinks [lrange $sorted $half end] $limit]]
}

set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
    }
  }
  if {[llength $sinks] <= $sinks_per_gate} {
    continue
  }

  set groups [split_sinks $sinks $sinks_per_gate]
  $gate swapMaster $gate_master

  # The original gate keeps the first group, every other group gets a clone
  set index 0
  foreach members [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block $gate_master "[$gate getName]_clone$index"]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $clone setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $clone setPlacementStatus PLACED
    incr index
  }
  incr clones $index
  puts "cts_pre: [$gate getName] with [llength $sinks] flops gets $index clones"
}
puts "cts_pre: $clones clock gate clones"
global_connect

# The enable and test enable now reach hundreds of clone pins and are
# buffered like any other net. The test enable is held by case analysis
# in the functional SDC, which the resizer would skip.
catch {unset_case_analysis [get_ports scan_en]}
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

# ============================================================================
# Clock wire estimate
# ============================================================================

# The platform estimates clock wires at 51 ohm/um. The tree is routed
# on M4 and above, so M5's values come nearer.
set_wire_rc -clock -layer M5

# ============================================================================
# SRAM clock gates
# ============================================================================

# Each SRAM clock pin is driven by a gate of its own. The tree builder
# would put the gates on a tree apart from the flops, which clocks the
# macros well before the flops and costs hundreds of hold buffers on
# their inputs. Each gate's clock pin leaves the net here, and
# cts_post.tcl hangs it on the nearest leaf of the register tree. The
# gate takes the stronger cell of the stall gate clones, since it drives
# the macro's pin alone.
set ::sram_clock_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      utl::error FLW 904 "[$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
    }
    set gate [$driver getInst]
    set clock_pin [$gate findITerm CLK]
    $gate swapMaster $gate_master
    lappend ::sram_clock_gates [list [$gate getName] [[$clock_pin getNet] getName] \
                                     [$inst getName] [[$iterm getMTerm] getName]]
    $clock_pin disconnect
  }
}
puts "cts_pre: [llength $::sram_clock_gates] SRAM clock gates taken off the clock net"
