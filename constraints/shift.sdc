# ----------------------------------------------------------------------------
# shift.sdc  Scan shift mode constraints of mdu
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Every flop takes its scan input and every clock gate is held open.
set_case_analysis 1 [get_ports scan_en]

set crossing_bound 10000
source constraints/mdu_common.tcl

# ============================================================================
# Scan ports (south)
# ============================================================================

# Chains 0 to 6 shift on clk and chain 7 on pclk. Every budget is 30% of
# the shift period.
set core [at_mean_arrival clk]
set apb  [at_mean_arrival pclk]

set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max 3000 $core_scan_inputs
set_input_delay  {*}$core -min 0    $core_scan_inputs
set_output_delay {*}$core -max 3000 $core_scan_outputs
set_output_delay {*}$core -min 0    $core_scan_outputs

set_input_delay  {*}$apb -max 3000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[7]}]

# ============================================================================
# Streams (clk, west and east)
# ============================================================================

set stream_inputs [get_ports {src_valid src_sof src_fnum[*] src_data[*] me_valid me_sof me_fnum[*] me_data[*] me_desc[*] dec_ready bits_valid bits_data[*]}]
set stream_outputs [get_ports {src_ready me_ready dec_valid dec_data[*]}]
set_input_delay  {*}$core -max 3000 $stream_inputs
set_input_delay  {*}$core -min 0    $stream_inputs
set_output_delay {*}$core -max 3000 $stream_outputs
set_output_delay {*}$core -min 0    $stream_outputs

# ============================================================================
# APB (pclk, north)
# ============================================================================

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 3000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 3000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs
