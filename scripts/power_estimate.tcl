# ----------------------------------------------------------------------------
# power_estimate.tcl  Workload power of a database before routing
# ----------------------------------------------------------------------------

set platform $::env(MDU_PLATFORM_DIR)

# Libraries at the typical corner, as the power check reads them
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_TT_nldm_2*]] {
  read_liberty $lib
}
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# A database with its clock tree is timed with propagated clocks, so the
# tree's buffers and the clock pins get their slews.
read_db $::env(MDU_ESTIMATE_ODB)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf*]] > 0}]
read_sdc $::env(MDU_ESTIMATE_SDC)

# Wires by placement
# No wire is routed yet, so each net gets the platform's estimate from
# the placed pins, as the flow's own repair uses.
source $platform/setRC.tcl
estimate_parasitics -placement

# Workload activity
# The activity file is written by sign-off's power check from its
# gate-level run of this database's netlist, and sets every pin itself.
namespace eval ::so {}
source $::env(MDU_ESTIMATE_ACTIVITY)

# ============================================================================
# Power by group
# ============================================================================

set groups [dict create]
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  set name [get_full_name $inst]
  if {[string match fake* $cell]} {
    set group sram
  } elseif {[string match ICG* $cell]} {
    set group clock_gates
  } elseif {[regexp {^(SDF|DFF|ASYNC)} $cell]} {
    set group flops
  } elseif {[regexp {^(clkbuf|clkload|sram_clkbuf)} $name]} {
    set group clock_tree
  } else {
    set group logic
  }
  lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
  dict update groups $group entry {
    lassign [expr {[info exists entry] ? $entry : {0 0 0}}] count power leak
    set entry [list [incr count] [expr {$power + $total}] [expr {$leak + $leakage}]]
  }
}

set sum_mw 0.0
puts [format "%-14s %8s %10s %10s" group cells mW leakage_mW]
foreach group {sram clock_tree clock_gates flops logic} {
  lassign [expr {[dict exists $groups $group] ? [dict get $groups $group] : {0 0 0}}] count power leak
  set mw [expr {$power * 1e3}]
  set sum_mw [expr {$sum_mw + $mw}]
  puts [format "%-14s %8d %10.3f %10.3f" $group $count $mw [expr {$leak * 1e3}]]
}
# Sign-off's allowance for each SRAM, given as MASTER=MW pairs
set allowance 0.0
set macros 0
foreach pair $::env(MDU_MACRO_MW) {
  lassign [split $pair =] master mw
  set count [llength [get_cells -quiet -filter "ref_name==$master" *]]
  incr macros $count
  set allowance [expr {$allowance + $count * $mw}]
}
puts [format "%-14s %8d %10.3f" allowance $macros $allowance]
puts [format "ESTIMATE power_mw %.3f" [expr {$sum_mw + $allowance}]]
