{
  "top": "cqi_engine",
  "files": [
    "build/cqi_engine_eco1/source/rtl/cqi_tables_pkg.sv",
    "build/cqi_engine_eco1/source/rtl/cdc_capture.sv",
    "build/cqi_engine_eco1/source/rtl/cdc_reset_rx.sv",
    "build/cqi_engine_eco1/source/rtl/cdc_toggle_rx.sv",
    "build/cqi_engine_eco1/source/rtl/cdc_toggle_tx.sv",
    "build/cqi_engine_eco1/source/rtl/ch_buffer.sv",
    "build/cqi_engine_eco1/source/rtl/ch_ingress.sv",
    "build/cqi_engine_eco1/source/rtl/clock_gate.sv",
    "build/cqi_engine_eco1/source/rtl/column_scale.sv",
    "build/cqi_engine_eco1/source/rtl/cqi_engine.sv",
    "build/cqi_engine_eco1/source/rtl/cqi_quantizer.sv",
    "build/cqi_engine_eco1/source/rtl/factor_store.sv",
    "build/cqi_engine_eco1/source/rtl/factor_unit.sv",
    "build/cqi_engine_eco1/source/rtl/gram_compress.sv",
    "build/cqi_engine_eco1/source/rtl/gram_former.sv",
    "build/cqi_engine_eco1/source/rtl/gram_lane.sv",
    "build/cqi_engine_eco1/source/rtl/gram_round.sv",
    "build/cqi_engine_eco1/source/rtl/mi_mapper.sv",
    "build/cqi_engine_eco1/source/rtl/mi_store.sv",
    "build/cqi_engine_eco1/source/rtl/mult18.sv",
    "build/cqi_engine_eco1/source/rtl/pass_ctrl.sv",
    "build/cqi_engine_eco1/source/rtl/pivot_reciprocal.sv",
    "build/cqi_engine_eco1/source/rtl/pivot_update.sv",
    "build/cqi_engine_eco1/source/rtl/reg_port.sv",
    "build/cqi_engine_eco1/source/rtl/reset_sync.sv",
    "build/cqi_engine_eco1/source/rtl/rpt_egress.sv",
    "build/cqi_engine_eco1/source/rtl/sinr_unit.sv",
    "build/cqi_engine_eco1/source/rtl/square_normalize.sv",
    "build/cqi_engine_eco1/source/rtl/sram_256x128.sv",
    "build/cqi_engine_eco1/source/rtl/sram_256x64.sv",
    "build/cqi_engine_eco1/source/rtl/sync_2ff.sv",
    "build/cqi_engine_eco1/source/rtl/trailing_update.sv"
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
      "build/cqi_engine_eco1/source/tb/cqi_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/cqi_engine_eco1/source/tests/cases"
    ],
    "timescale": "1ns/1ps",
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=compute_reset",
      "+test=control_reset",
      "+test=backpressure",
      "+test=setup_writes",
      "+test=framing",
      "+test=small_setups",
      "+test=abort",
      "+test=ranks",
      "+test=gate_wake",
      "+test=start_races",
      "+test=random +seed=7"
    ],
    "defines": [
      "CASE_DIR=\"build/cqi_engine_eco1/source/tests/cases/\""
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/cqi_engine_eco1/source/model/cqi_model.py",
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
