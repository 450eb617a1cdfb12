# ----------------------------------------------------------------------------
# mdu_qpstep.toml  Sign-off configuration of the QP step ECO
# ----------------------------------------------------------------------------

include = "signoff/mdu.limits.toml"
design  = "build/eco/src/design.json"

# About 100,000 cells: the gate simulations and the deck take several
# times a small block's time.
patience = 3

# The released final database, which the ECO starts from
[vars]
release = "build/mdu/final.odb"

# The patched RTL's netlist, from the same synthesis as the release
[files]
synth = "build/mdu/qpstep/synth.v"
odb   = "build/mdu/qpstep/final.odb"
gds   = "build/mdu/qpstep/final.gds"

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
# ECO against the released layout
# ============================================================================

# The layout keeps every released cell in its place, except the gates of
# the old qp_clamped input cone that the patch leaves without a load.
[frozen]
start  = "$release"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["_117133_", "_117134_", "_117135_", "_117136_", "_117137_", "_117138_", "_117139_",
          "_117141_", "_117142_", "_117145_", "_117146_", "_117147_", "_117155_", "_117156_",
          "_117157_", "_117158_", "_117159_", "_117160_", "_117161_", "_117162_", "_117163_",
          "_117164_", "_117165_", "_117166_", "_117167_", "_117168_", "_117169_", "_117170_",
          "_163673_", "_163674_"]
reason = "Gates of the released qp_clamped input cone that drive nothing once the patch is in, removed by the ECO's sweep."

# Bounds from the patch's cone of 115 gates (eco/cone.py). Each may bring one
# repair buffer, and each reroutes about four nets: its own output, its
# share of the 55 released nets it reads and of the nets over its site.
# Only the 30 gates of the old cone may go.
[[goal]]
figure = "cells_added"
max    = 230

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "nets_rerouted"
max    = 460

# ============================================================================
# Faults of the own checks, on the ECO's database and patched RTL
# ============================================================================

# The base's faults, planted where the ECO's own checks read: the fault
# scripts damage the ECO's final database (MDU_FAULT_ODB), the RTL faults go
# into the released sources, which make eco-src copies and patches again,
# and the view fault into the ECO's views. Past 3 GB a copied build holds
# only the large files that sign-off reads, so the other databases and the
# stitcher logs are named where a check reads them.

[[fault]]
name    = "me_intake_no_reset"
patch   = "tests/faults/me_intake_no_reset.patch"
command = "make eco-reset-x"
says    = "RESET X FAIL"
release = true

[[fault]]
name    = "scan_enable_open"
build   = "env MDU_FAULT_ODB=build/mdu/qpstep/final.odb openroad -no_init -no_splash -exit tests/faults/scan_enable_open.tcl"
command = "make scan-shift FINAL_ODB=build/mdu/qpstep/final.odb OWN_OUT=build/eco/own"
says    = "SCAN SHIFT FAIL"
needs   = ["build/flow/logs/asap7/mdu/base/3_3_place_gp.log", "build/flow/logs/asap7/mdu/base/4_1_cts.log"]
release = true

[[fault]]
name    = "stall_budget"
patch   = "tests/faults/stall_budget.patch"
command = "make net-slack FINAL_ODB=build/mdu/qpstep/final.odb OWN_OUT=build/eco/own"
says    = "NET SLACK FAIL"
release = true

[[fault]]
name    = "clock_tree_lvt"
build   = "env MDU_FAULT_ODB=build/mdu/qpstep/final.odb openroad -no_init -no_splash -exit tests/faults/clock_tree_lvt.tcl"
command = "make clock-report FINAL_ODB=build/mdu/qpstep/final.odb OWN_OUT=build/eco/own"
says    = "CLOCK REPORT FAIL"
needs   = ["build/mdu/place.odb"]
release = true

[[fault]]
name    = "keepout_cell"
build   = "env MDU_FAULT_ODB=build/mdu/qpstep/final.odb openroad -no_init -no_splash -exit tests/faults/keepout_cell.tcl"
command = "make check-floorplan CHECK_ODB=build/mdu/qpstep/final.odb CHECK_STEM=check_floorplan_qpstep"
says    = "check_floorplan: 1 failed: keepout_empty"
needs   = ["build/mdu/floorplan.odb"]
release = true

[[fault]]
name    = "slvt_swap"
build   = "env MDU_FAULT_ODB=build/mdu/qpstep/final.odb openroad -no_init -no_splash -exit tests/faults/slvt_swap.tcl"
command = "make check-vt CHECK_ODB=build/mdu/qpstep/final.odb"
says    = "vt_share: FAIL"
release = true

[[fault]]
name    = "bound_first_feed"
patch   = "tests/faults/bound_first_feed.patch"
command = "make eco-sim"
says    = "FAIL +test=workload"
release = true

[[fault]]
name    = "bound_mb_store"
patch   = "tests/faults/bound_mb_store.patch"
command = "make eco-sim"
says    = "FAIL +test=workload"
release = true

[[fault]]
name    = "view_fast_liberty_from_slow"
build   = "cp build/mdu/qpstep/views/mdu_slow.lib build/mdu/qpstep/views/mdu_fast.lib"
command = "make eco-view-check"
says    = "FAIL fast liberty corner"
needs   = ["build/mdu/qpstep/views/mdu.gds", "build/mdu/qpstep/views/mdu.lef", "build/mdu/qpstep/views/mdu.v",
           "build/mdu/qpstep/views/mdu_slow.lib", "build/mdu/qpstep/views/mdu_fast.lib",
           "build/mdu/qpstep/views/mdu_slow.spef", "build/mdu/qpstep/views/mdu_fast.spef",
           "build/mdu/qpstep/views/mdu_func.sdc", "build/mdu/qpstep/views/mdu_shift.sdc",
           "build/mdu/qpstep/final.odb", "build/mdu/floorplan.odb"]
release = true
