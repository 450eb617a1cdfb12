# ----------------------------------------------------------------------------
# cts_post.tcl  SRAM clock gates, constraints on the built tree, repair
# ----------------------------------------------------------------------------

# ============================================================================
# SRAM clock gates onto the register tree
# ============================================================================

# Leaf nets below a root net, through clock buffers and inverters but not
# through clock gates, so that a macro's gate stays on the free clock. A leaf net
# drives at least one flop.
proc clock_leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend pending [$out getNet]
          }
        }
      } elseif {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        set is_leaf 1
      }
    }
    if {$is_leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

set block [ord::get_db_block]

# A leaf that also drove an SRAM clock was slowed by its load, so its
# flops and the SRAM came 30 to 50 ps after every other leaf. Each SRAM
# gate is fed instead from the branch of the leaf nearest its macro's
# clock pin, and is placed beside that leaf's driver. The gate is about
# 20 ps slower than a buffer at SS, so it takes the net one level above
# the leaf driver, where it stands in for two buffers. Fed beside the
# leaf driver, it put the SRAM pins 21 ps after their place in release
# 1.2 and the spread of the tree over its 60 ps.
set moved 0
foreach entry $::sram_clock_gates {
  lassign $entry gate_name root_name inst_name pin_name
  set gate  [$block findInst $gate_name]
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [clock_leaf_nets [$block findNet $root_name]] {
    set location [driver_location $leaf]
    if {$location eq ""} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 901 "no leaf of $root_name found for $gate_name"
  }
  set leaf_driver [[$best getFirstOutput] getInst]
  if {![string match BUF* [[$leaf_driver getMaster] getName]]} {
    utl::error FLW 903 "leaf [$best getName] of $gate_name is not driven by a buffer"
  }
  set branch_driver [[[$leaf_driver findITerm A] getNet] getFirstOutput]
  if {$branch_driver eq "NULL" || ![string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
    utl::error FLW 905 "the leaf driver [$leaf_driver getName] of $gate_name has no buffer above it"
  }
  set feed [[[$branch_driver getInst] findITerm A] getNet]
  [$gate findITerm CLK] connect $feed
  $gate setLocation {*}[$leaf_driver getLocation]
  $gate setPlacementStatus PLACED
  incr moved
  puts "cts_post: $gate_name for $inst_name/$pin_name on [$feed getName] beside [$leaf_driver getName],\
        [expr {$best_distance / 1000.0}] um from the pin"
}
if {$moved != [llength $::sram_clock_gates]} {
  utl::error FLW 902 "$moved of [llength $::sram_clock_gates] SRAM clock gates reconnected"
}
global_connect

# ============================================================================
# Constraints on the built tree
# ============================================================================

# The port budgets count from the mean clock arrival at the registers,
# which exists only now. The SDC is read again with the tree marked as
# built, so its input and output delays take their reference pins.
set ::clock_tree_built 1
read_sdc $::env(MDU_SDC)

# ============================================================================
# Repair
# ============================================================================

# The chains are stitched again in the order of the clock leaves, so that
# consecutive flops mostly share a leaf and need no hold buffer.
estimate_parasitics -placement
source flow/scan_restitch.tcl
report_clock_skew

# The gate clones load the scan enable's buffers, which the resizer skips
# while the SDC holds the enable constant. Design repair runs with the
# enable free, as after placement.
unset_case_analysis [get_ports scan_en]
repair_design -verbose
set_case_analysis 0 [get_ports scan_en]

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -min
