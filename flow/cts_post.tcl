# ----------------------------------------------------------------------------
# cts_post.tcl  Constraints on the built tree, then timing repair
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival at the registers,
# which exists only now. The SDC is read again with the tree marked as
# built, so its input and output delays take their reference pins.
set ::clock_tree_built 1
read_sdc $::env(MDU_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

report_tns
report_wns
report_worst_slack -min
