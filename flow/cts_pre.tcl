# ----------------------------------------------------------------------------
# cts_pre.tcl  Clock wire estimate for the tree builder
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um. The tree is routed
# on M4 and above, so M5's values come nearer.
set_wire_rc -clock -layer M5
