# ----------------------------------------------------------------------------
# fill.tcl  Post-route repair and fill of the patched layout
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# The released database keeps no routing guides, since the base's
# post-route stage deleted those of its held nets, and the post-route
# repair routes again nets beside its changed cells, which then had none.
# Guides for every net come from a global route in a session of its own.
exec openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit eco/guides.tcl \
  >& $::env(LOG_DIR)/5_3_eco_guides.log
read_guides $::env(RESULTS_DIR)/eco_route.guide

# Post-route repair with the release's margins
source $::env(PRE_FILLCELL_TCL)

# ============================================================================
# Fillers
# ============================================================================

# The filler placer names each filler by its row and site, and fills a gap
# the same way every time, so away from the changed cells it puts back the
# released fillers exactly. They are counted against the released list.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

set block [ord::get_db_block]
set total 0
set same  0
set file [open $::env(RESULTS_DIR)/eco_base_cells.txt]
while {[gets $file line] >= 0} {
  lassign $line name master type orient x y
  if {$type ne "CORE_SPACER"} {
    continue
  }
  incr total
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master && [$inst getLocation] eq [list $x $y]} {
    incr same
  }
}
close $file
puts "fill: $same of $total released fillers in place again"

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
