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

# Nets whose wire alone makes a path miss are split first, since sizing
# cannot mend them (flow/eco_split.tcl). The split buffers are new cells,
# so the route below takes their nets like those of any other.
source flow/eco_split.tcl
eco_split_fanout $::env(MDU_ECO_SPLIT_SLACK) $::env(MDU_ECO_SPLIT_WIRE) $::env(MDU_ECO_SPLIT_GROUP) \
  $::env(MDU_ECO_SPLIT_MIN_LOADS) $::env(MDU_ECO_SPLIT_BUFFER)

unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(MDU_ECO_SLEW_MARGIN) -verbose
set_case_analysis 0 [get_ports scan_en]

# Pin swaps, clones and removed buffers change nets without a trace in the
# instance list, so only sizing and new buffers are allowed. Rebuffering
# for setup stops on the routed block (RSZ-0074, no global route to a
# pin), so the resizer mends setup by sizing only, after the load split
# above. Hold buffers are not affected.
repair_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_buffering -verbose

eco_route $before 5_3_eco
