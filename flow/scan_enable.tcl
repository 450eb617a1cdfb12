# ----------------------------------------------------------------------------
# scan_enable.tcl  Scan enable freed for the resizer's design repair
# ----------------------------------------------------------------------------

# The functional SDC holds scan_en at 0, and the resizer skips a constant
# net. The enable is freed for this stage only, so that its fan-out to
# every flop and clock gate is buffered like any other net.
unset_case_analysis [get_ports scan_en]
