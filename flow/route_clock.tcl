# ----------------------------------------------------------------------------
# route_clock.tcl  Clock trim at the end of detailed routing
# ----------------------------------------------------------------------------

# Sourced after detailed routing, before the route stage writes its
# database. The routed block is extracted, and where the spread of clk at
# SS is over MDU_ECO_CLOCK_SPREAD ps, the early branches get delay cells
# (flow/clock_balance.tcl) and the changed nets are routed again, with
# every other routed net as it was. The timing repair ahead of filler
# placement (flow/eco.tcl) then extracts the trimmed block in a session of
# its own and times the new clock arrivals on their routed wires.
#
# The trim and the timing repair run in different sessions. Run as two
# passes of one session, the second pass found 7,735 fewer routed nets to
# hold than the first, and the router stopped on guides that missed the
# pins of nets neither pass had changed (DRT-0218). Timing repaired in the
# same pass as the trim, before the delay cells were routed, came out at
# 3.6 ps of hold at FF, since the cells' own nets have no extracted wires
# until then.

source flow/eco_lib.tcl
source flow/clock_balance.tcl
set clock_goal $::env(MDU_ECO_CLOCK_SPREAD)

set untrimmed $::env(RESULTS_DIR)/5_2_route_untrimmed
write_db $untrimmed.odb
eco_extract $untrimmed.odb $untrimmed.spef $::env(LOG_DIR)/5_2_extract.log
set spread [balance_spread clk]
puts [format "clock trim: extracted clock spread %.1f ps at SS, goal %s ps" $spread $clock_goal]

if {$spread <= $clock_goal} {
  puts "clock trim: nothing to trim"
} else {
  set before [eco_instances]
  global_route -start_incremental
  balance_clock_tree clk $clock_goal $::env(MDU_ECO_CLOCK_ROUNDS)
  eco_route $before 5_2_clock_trim
}
