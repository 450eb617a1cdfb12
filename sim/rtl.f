// ----------------------------------------------------------------------------
// rtl.f  Simulation file list of mdu, paths from the repository root
// ----------------------------------------------------------------------------

// Macro and cell models
sim/models/ICGx1_ASAP7_75t_L.sv
sim/models/fakeram_256x128.sv
sim/models/fakeregfile_64x64.sv
sim/models/fakeregfile_128x64.sv

// Wrappers and crossings
rtl/mdu_clock_gate.sv
rtl/mdu_sync.sv
rtl/mdu_reset_sync.sv
rtl/mdu_sram_256x128.sv
rtl/mdu_sram_64x64.sv
rtl/mdu_sram_128x64.sv
rtl/mdu_apb.sv
rtl/mdu_cdc_cfg.sv
rtl/mdu_cdc_status.sv

// Stream intake, refresh and rate
rtl/mdu_src_in.sv
rtl/mdu_me_in.sv
rtl/mdu_refresh.sv
rtl/mdu_rate.sv

// Block engine
rtl/mdu_satd_lane.sv
rtl/mdu_i4_pred.sv
rtl/mdu_xform_scale.sv
rtl/mdu_xform_fwd.sv
rtl/mdu_xform_quant.sv
rtl/mdu_xform_dequant.sv
rtl/mdu_xform_hadamard.sv
rtl/mdu_xform_inv.sv
rtl/mdu_recon.sv

// MB engine and top
rtl/mdu_i16_pred.sv
rtl/mdu_sched.sv
rtl/mdu_decide.sv
rtl/mdu_stall.sv
rtl/mdu.sv
