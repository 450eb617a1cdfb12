# ----------------------------------------------------------------------------
# eco.tcl  Timing repair on the routed block's own parasitics
# ----------------------------------------------------------------------------

# Sourced ahead of filler placement, on the routed database, whose clock
# the route stage has trimmed (flow/route_clock.tcl). It does nothing
# unless extracted timing misses, and then repairs, routes the changed nets
# again and leaves the rest of the routing as it was.

source flow/eco_lib.tcl
set eco_hold_margin  $::env(MDU_ECO_HOLD_MARGIN)
set eco_setup_margin $::env(MDU_ECO_SETUP_MARGIN)

# Placement estimates go in first and the extraction over them, so that
# the resizer estimates again each net that it changes. Without them a net
# that design repair split kept its old extracted wires in the repair's
# timing: on release 2.0's trimmed block a scan input split off a long net
# read 44 ps of hold there and came out at 4.9 ps once routed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
eco_extract $::env(RESULTS_DIR)/5_2_route.odb $::env(RESULTS_DIR)/5_2_route.spef \
  $::env(LOG_DIR)/5_3_extract.log

# ============================================================================
# Repair
# ============================================================================

set setup_before [sta::worst_slack -max]
set hold_before  [sta::worst_slack -min]

# The SDC holds scan_en at 0, so no repair after the tree sees the slew on
# its net, and the routed wires push the clock gate clones' SE pins over
# their limit. Slew is counted and repaired with the enable free.
unset_case_analysis [get_ports scan_en]
set slew_before [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports scan_en]
puts [format "eco: extracted worst setup %.2f ps, hold %.2f ps, %d pins over their slew limit" \
  $setup_before $hold_before $slew_before]

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && $slew_before == 0} {
  puts "eco: nothing to repair"
  return
}

if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

set before [eco_instances]
global_route -start_incremental

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(MDU_ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Pin swaps, clones and removed buffers change nets without a trace in the
# instance list, so only sizing and new buffers are allowed. Rebuffering
# for setup stops on the routed block (RSZ-0074, no global route to a
# pin), so setup is mended by sizing only. Hold buffers are not affected.
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

eco_route $before 5_3_eco

# Hold buffers go in on estimated wires, and their route can take setup
# below the margin again, as on the me_valid paths of release 2.1's build
# (-15.6 ps at sign-off). The block is extracted once more and such paths
# are mended by sizing, aiming MDU_ECO_ROUTED_MARGIN ps above zero, since
# sign-off's port budgets read input paths about 11 ps worse. A second
# detailed route in this session stops on DRT-0218, so only swaps to a
# master of the same width stay, whose routed pins do not move, and any
# other change is taken back.
write_db $::env(RESULTS_DIR)/5_3_eco.odb
eco_extract $::env(RESULTS_DIR)/5_3_eco.odb $::env(RESULTS_DIR)/5_3_eco.spef \
  $::env(LOG_DIR)/5_3_extract_eco.log
set routed_margin $::env(MDU_ECO_ROUTED_MARGIN)
set setup_routed  [sta::worst_slack -max]
puts [format "eco: extracted worst setup %.2f ps after the repair's route, margin %s ps" $setup_routed $routed_margin]
if {$setup_routed < $routed_margin} {
  set before [eco_instances]
  repair_timing -setup -setup_margin $routed_margin -skip_pin_swap -skip_gate_cloning \
    -skip_buffer_removal -skip_buffering -skip_size_down -verbose

  set swaps    0
  set reverted 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: $name was added after the route"
    }
    set old_name [lindex [dict get $before $name] 0]
    if {$old_name eq [[$inst getMaster] getName]} {
      continue
    }
    set old_master [[ord::get_db] findMaster $old_name]
    if {[$old_master getWidth] == [[$inst getMaster] getWidth]} {
      incr swaps
    } else {
      $inst swapMaster $old_master
      incr reverted
    }
  }
  puts [format "eco: %d cells swapped to a master of the same width, %d other changes taken back, worst setup %.2f ps" \
    $swaps $reverted [sta::worst_slack -max]]
}
