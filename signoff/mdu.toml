# ----------------------------------------------------------------------------
# mdu.toml  Sign-off configuration of the mdu block
# ----------------------------------------------------------------------------

include = "signoff/mdu.limits.toml"
design  = "design.json"

[files]
synth = "build/mdu/synth.v"
odb   = "build/mdu/final.odb"
gds   = "build/mdu/final.gds"

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ============================================================================
# Ports beyond the specification's budgets
# ============================================================================

# Clock and reset pins have the data pins' driver.
[[timing.port]]
name   = "*clk"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "rst_n"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name   = "presetn"
driver = "BUFx2_ASAP7_75t_L"

# In functional mode the chains carry flop outputs and get the share of
# their clock's period that shift mode gives them.
[[timing.port]]
name       = "scan_*"
modes      = ["func"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 5

# ============================================================================
# Macros
# ============================================================================

# The kit's views with the project's own models, which have the LEF's
# pins and overwrite on write.
[[macro]]
name  = "fakeram_256x128"
model = ["sim/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["sim/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["sim/models/fakeregfile_128x64.sv"]

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "Each raw reset meets only the first stage of its own two-flop synchronizer (mdu_reset_sync)."

[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "In shift every flop takes its scan input, so the raw resets reach no register."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_cfg.request*", "u_cdc_status.acknowledge*"]
reason = "Four-phase request of the held configuration and acknowledge of the status word, each into a two-flop synchronizer on clk."

[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc_cfg.acknowledge*", "u_cdc_cfg.want*", "u_cdc_status.request*", "u_core_reset.rst*"]
reason = "Acknowledge and configuration request of the core, status request and core reset state, each into a two-flop synchronizer on pclk."

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_cfg.held*"]
reason = "The held configuration is written on the edge that raises the request and then held until the acknowledge falls. The core captures it only on the synchronized request."

[[crossing]]
scheme = "qualified"
from   = ["u_cdc_status.shadow*"]
reason = "The status word is written on the edge that raises the request and then held until the acknowledge falls. The APB side captures it only on the synchronized request."

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the eight chains are stitched after global placement. In the RTL scan_out is tied low and scan_in is unread."
