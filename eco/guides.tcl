# ----------------------------------------------------------------------------
# guides.tcl  Routing guides for every net of the patched layout
# ----------------------------------------------------------------------------

# The router routes only nets without wires, so every wire is destroyed
# in this session, which writes nothing but the guides.
read_db $::env(RESULTS_DIR)/5_2_route.odb
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -allow_congestion
write_guides $::env(RESULTS_DIR)/eco_route.guide
