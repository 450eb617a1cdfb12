# ----------------------------------------------------------------------------
# views.tcl  Hand-off LEF, Liberty, netlist and SPEF of the routed block
# ----------------------------------------------------------------------------

# One session for each corner, since with several corners loaded a
# timing model takes the slow delays for the fast view too. The session
# for the slow corner also writes the LEF, the netlist and the SPEF.

set odb      $::env(MDU_VIEW_ODB)
set out      $::env(MDU_VIEW_OUT)
set corner   $::env(MDU_VIEW_CORNER)
set platform $::env(MDU_PLATFORM_DIR)
file mkdir $out

source $platform/liberty_suppressions.tcl
foreach library $::env(MDU_VIEW_LIBS) {
  read_liberty $library
}
read_db $odb

# ============================================================================
# Parasitics and constraints
# ============================================================================

set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# The SDC's port drivers would enter every arc of the model, so the ports
# are given an ideal transition instead and the integrator's own driver
# applies.
set_input_transition 0 [all_inputs]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name mdu_$corner $out/mdu_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/mdu.lef
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out/mdu.v
  write_spef $out/mdu.spef
}
