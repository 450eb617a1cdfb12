# ----------------------------------------------------------------------------
# mdu.toml  Sign-off configuration of the mdu block
# ----------------------------------------------------------------------------

include = "signoff/mdu.limits.toml"
design  = "design.json"

# About 100,000 cells: the gate simulations and the deck take several
# times a small block's time.
patience = 3

# The stage whose database is judged. An earlier one (-D stage=place)
# serves only for the power estimate of make power-estimate.
[vars]
stage = "final"

[files]
synth = "build/mdu/synth.v"
odb   = "build/mdu/$stage.odb"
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
scheme = "synchroniser"
from   = ["u_cdc_cfg.request*", "u_cdc_cfg.unsent*", "u_cdc_status.acknowledge*"]
reason = "Four-phase request of the held configuration, the flag of a commit not yet acknowledged, and acknowledge of the status word, each into a two-flop synchronizer on clk."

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
# Unused port bits
# ============================================================================

[[allow]]
what   = "constant_output"
names  = ["dec_data[52]", "dec_data[53]", "dec_data[54]", "dec_data[55]", "dec_data[56]", "dec_data[57]",
          "dec_data[58]", "dec_data[59]", "dec_data[60]", "dec_data[61]", "dec_data[62]", "dec_data[63]"]
reason = "Reserved bits 63:52 of the decision record, sent as 0 (interface section on the decision stream)."

[[allow]]
what   = "unread_input"
names  = ["apb_pprot", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "APB4 protection is ignored, and no register has a field in bits 31:28, which read 0."

[[allow]]
what   = "unread_input"
names  = ["bits_data[24]", "bits_data[25]", "bits_data[26]", "bits_data[27]",
          "bits_data[28]", "bits_data[29]", "bits_data[30]", "bits_data[31]"]
reason = "Reserved bits 31:24 of the bit report."

[[allow]]
what   = "unread_input"
names  = ["me_desc[52]", "me_desc[53]", "me_desc[54]", "me_desc[55]", "me_desc[56]", "me_desc[57]",
          "me_desc[58]", "me_desc[59]", "me_desc[60]", "me_desc[61]", "me_desc[62]", "me_desc[63]"]
reason = "Reserved bits 63:52 of the motion vector descriptor."

# ============================================================================
# Inserted test logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "Scan flops replace the plain flops after the floorplan and the eight chains are stitched after global placement. In the RTL scan_out is tied low and scan_in is unread."

# ============================================================================
# Faults of the own checks
# ============================================================================

# Each damages what one own check reads, never the check itself. A check
# that runs a self-test first still passes it, and its run on the design
# then prints the check's failure line. Past 3 GB a copied build holds
# only the large files that sign-off reads, so the other databases and
# the stitcher logs are named where a check reads them.

[[fault]]
name    = "me_intake_no_reset"
patch   = "tests/faults/me_intake_no_reset.patch"
command = "make reset-x"
says    = "RESET X FAIL"
release = true

[[fault]]
name    = "scan_enable_open"
build   = "openroad -no_init -no_splash -exit tests/faults/scan_enable_open.tcl"
command = "make scan-shift"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/logs/asap7/mdu/base/3_3_place_gp.log", "build/flow/logs/asap7/mdu/base/4_1_cts.log"]
release = true

[[fault]]
name    = "stall_budget"
patch   = "tests/faults/stall_budget.patch"
command = "make net-slack"
says    = "NET SLACK FAIL"
release = true

[[fault]]
name    = "clock_tree_lvt"
build   = "openroad -no_init -no_splash -exit tests/faults/clock_tree_lvt.tcl"
command = "make clock-report"
says    = "CLOCK REPORT FAIL"
needs   = ["build/mdu/place.odb"]
release = true

[[fault]]
name    = "keepout_cell"
build   = "openroad -no_init -no_splash -exit tests/faults/keepout_cell.tcl"
command = "make check-floorplan CHECK_ODB=build/mdu/final.odb"
says    = "check_floorplan: 1 failed: keepout_empty"
needs   = ["build/mdu/floorplan.odb"]
release = true

[[fault]]
name    = "spare_input_open"
build   = "openroad -no_init -no_splash -exit tests/faults/spare_input_open.tcl"
command = "make check-floorplan CHECK_ODB=build/mdu/final.odb"
says    = "check_floorplan: 1 failed: spare_inputs"
needs   = ["build/mdu/floorplan.odb"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt CHECK_ODB=build/mdu/final.odb"
says    = "vt_share: FAIL"
release = true

[[fault]]
name    = "bound_first_feed"
patch   = "tests/faults/bound_first_feed.patch"
command = "make sim"
says    = "FAIL +test=workload"
release = true

[[fault]]
name    = "bound_mb_store"
patch   = "tests/faults/bound_mb_store.patch"
command = "make sim"
says    = "FAIL +test=workload"
release = true

[[fault]]
name    = "view_fast_liberty_from_slow"
build   = "cp build/mdu/views/mdu_slow.lib build/mdu/views/mdu_fast.lib"
command = "make view-check"
says    = "FAIL fast liberty corner"
needs   = ["build/mdu/views/mdu.gds", "build/mdu/views/mdu.lef", "build/mdu/views/mdu.v",
           "build/mdu/views/mdu_slow.lib", "build/mdu/views/mdu_fast.lib",
           "build/mdu/views/mdu_slow.spef", "build/mdu/views/mdu_fast.spef",
           "build/mdu/views/mdu_func.sdc", "build/mdu/views/mdu_shift.sdc",
           "build/mdu/final.odb", "build/mdu/floorplan.odb"]
release = true
