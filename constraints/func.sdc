# ----------------------------------------------------------------------------
# func.sdc  Functional mode constraints of mdu
# ----------------------------------------------------------------------------

# Times in ps, capacitance in fF.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off, so every flop takes D and every clock gate its enable.
set_case_analysis 0 [get_ports scan_en]

set crossing_bound 1000
source constraints/mdu_common.tcl

# ============================================================================
# Source stream (clk, west)
# ============================================================================

set core [at_mean_arrival clk]

set src_inputs [get_ports {src_valid src_sof src_fnum[*] src_data[*]}]
set_input_delay  {*}$core -max 500 $src_inputs
set_input_delay  {*}$core -min 0   $src_inputs
set_output_delay {*}$core -max 500 [get_ports src_ready]
set_output_delay {*}$core -min 0   [get_ports src_ready]

# ============================================================================
# Motion estimation stream (clk, west)
# ============================================================================

set me_inputs [get_ports {me_valid me_sof me_fnum[*] me_data[*] me_desc[*]}]
set_input_delay  {*}$core -max 400 $me_inputs
set_input_delay  {*}$core -min 0   $me_inputs
set_output_delay {*}$core -max 400 [get_ports me_ready]
set_output_delay {*}$core -min 0   [get_ports me_ready]

# ============================================================================
# Decision stream (clk, east)
# ============================================================================

set dec_outputs [get_ports {dec_valid dec_data[*]}]
set_input_delay  {*}$core -max 550 [get_ports dec_ready]
set_input_delay  {*}$core -min 0   [get_ports dec_ready]
set_output_delay {*}$core -max 550 $dec_outputs
set_output_delay {*}$core -min 0   $dec_outputs

# ============================================================================
# Bit feedback (clk, east)
# ============================================================================

set bits_inputs [get_ports {bits_valid bits_data[*]}]
set_input_delay  {*}$core -max 450 $bits_inputs
set_input_delay  {*}$core -min 0   $bits_inputs

# ============================================================================
# Scan chains 0 to 6 (clk, south)
# ============================================================================

# The chains carry functional flop outputs in this mode. They get 30% of
# the core period, the share that shift mode gives them.
set_input_delay  {*}$core -max 300 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_output_delay {*}$core -max 300 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ============================================================================
# APB (pclk, north)
# ============================================================================

set apb [at_mean_arrival pclk]

set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] apb_pstrb[*] apb_pprot[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb -max 5000 $apb_inputs
set_input_delay  {*}$apb -min 0    $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0    $apb_outputs

# ============================================================================
# Scan chain 7 (pclk, south)
# ============================================================================

set_input_delay  {*}$apb -max 3000 [get_ports {scan_in[7]}]
set_input_delay  {*}$apb -min 0    [get_ports {scan_in[7]}]
set_output_delay {*}$apb -max 3000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb -min 0    [get_ports {scan_out[7]}]
