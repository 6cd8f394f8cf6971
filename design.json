{
  "top": "cqi_engine",
  "files": [
    "rtl/cqi_tables_pkg.sv",
    "rtl/cdc_capture.sv",
    "rtl/cdc_reset_rx.sv",
    "rtl/cdc_toggle_rx.sv",
    "rtl/cdc_toggle_tx.sv",
    "rtl/ch_buffer.sv",
    "rtl/ch_ingress.sv",
    "rtl/clock_gate.sv",
    "rtl/column_scale.sv",
    "rtl/cqi_engine.sv",
    "rtl/cqi_quantizer.sv",
    "rtl/factor_store.sv",
    "rtl/factor_unit.sv",
    "rtl/gram_compress.sv",
    "rtl/gram_former.sv",
    "rtl/gram_lane.sv",
    "rtl/gram_round.sv",
    "rtl/mi_mapper.sv",
    "rtl/mi_store.sv",
    "rtl/mult18.sv",
    "rtl/pass_ctrl.sv",
    "rtl/pivot_reciprocal.sv",
    "rtl/pivot_update.sv",
    "rtl/reg_port.sv",
    "rtl/reset_sync.sv",
    "rtl/rpt_egress.sv",
    "rtl/sinr_unit.sv",
    "rtl/square_normalize.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sync_2ff.sv",
    "rtl/trailing_update.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ctl_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cqi_engine_tb",
    "files": [
      "tb/cqi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=compute_reset,reset_after_pass",
      "+test=control_reset,reset_handshake",
      "+test=backpressure,held_start",
      "+test=setup_writes",
      "+test=framing",
      "+test=small_setups",
      "+test=abort,report_abort",
      "+test=ranks,spatial_sign",
      "+test=gate_wake",
      "+test=start_races",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cqi_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
