{
  "top": "mdu",
  "files": [
    "rtl/mdu_clock_gate.sv",
    "rtl/mdu_sync.sv",
    "rtl/mdu_reset_sync.sv",
    "rtl/mdu_sram_256x128.sv",
    "rtl/mdu_sram_64x64.sv",
    "rtl/mdu_sram_128x64.sv",
    "rtl/mdu_apb.sv",
    "rtl/mdu_cdc_cfg.sv",
    "rtl/mdu_cdc_status.sv",
    "rtl/mdu_src_in.sv",
    "rtl/mdu_me_in.sv",
    "rtl/mdu_refresh.sv",
    "rtl/mdu_rate.sv",
    "rtl/mdu_satd_lane.sv",
    "rtl/mdu_i4_pred.sv",
    "rtl/mdu_xform_scale.sv",
    "rtl/mdu_xform_fwd.sv",
    "rtl/mdu_xform_quant.sv",
    "rtl/mdu_xform_dequant.sv",
    "rtl/mdu_xform_hadamard.sv",
    "rtl/mdu_xform_inv.sv",
    "rtl/mdu_recon.sv",
    "rtl/mdu_i16_pred.sv",
    "rtl/mdu_sched.sv",
    "rtl/mdu_decide.sv",
    "rtl/mdu_stall.sv",
    "rtl/mdu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mdu_tb",
    "files": [
      "tb/mdu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3 +case=lowqp",
      "+test=stall",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=frame_skew",
      "+test=config",
      "+test=switch +case=wide",
      "+test=random +seed=4 +case=qpstep",
      "+test=random +seed=5 +case=qprow"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/mdu_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mb_cycles",
    "claimed": 480
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
