# ----------------------------------------------------------------------------
# mdu_common.tcl  Drivers, derates and asynchronous paths of every mode
# ----------------------------------------------------------------------------

# Sourced by each mode's SDC after its clocks and case analysis. The mode
# sets crossing_bound, one period of its core clock in ps.

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their delays carry 10%.
foreach macro {fakeram_256x128 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ============================================================================
# Crossings between clk and pclk
# ============================================================================

# clk to pclk ends in the status synchronizers and the held status word.
# The clocks are asynchronous, so the path is bounded by one core period.
set_max_delay $crossing_bound -from [get_clocks clk] -to [get_clocks pclk] -ignore_clock_latency

# pclk to clk ends in the request synchronizer and the held configuration
# set, which is captured only after the synchronized request.
set_max_delay $crossing_bound -from [get_clocks pclk] -to [get_clocks clk] -ignore_clock_latency

# No common edge exists between the clocks, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# No common edge exists between the clocks, so hold is not checked.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# ============================================================================
# Asynchronous resets
# ============================================================================

# rst_n and presetn are asserted and released at any time and reach only
# the first stage of their own two-flop synchronizers. Each is given to
# its own clock and then bounded like a crossing.
set_input_delay 0 -clock clk  [get_ports rst_n]
set_input_delay 0 -clock pclk [get_ports presetn]
set_max_delay $crossing_bound -from [get_ports {rst_n presetn}] -ignore_clock_latency

# The synchronizers resolve a release near the edge, so hold is not checked.
set_false_path -hold -from [get_ports {rst_n presetn}]
