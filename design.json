{
  "top": "lishui_acq",
  "files": [
    "rtl/acq_pkg.sv",
    "rtl/acq_sync.sv",
    "rtl/acq_reset_sync.sv",
    "rtl/acq_clock_gate.sv",
    "rtl/acq_clock_mux.sv",
    "rtl/acq_occ.sv",
    "rtl/acq_async_fifo.sv",
    "rtl/acq_ingest.sv",
    "rtl/acq_dc_trim.sv",
    "rtl/acq_prefix_adder.sv",
    "rtl/acq_fold_ram.sv",
    "rtl/acq_fold.sv",
    "rtl/acq_fold_ctrl.sv",
    "rtl/acq_chresp_ram.sv",
    "rtl/acq_corr_column.sv",
    "rtl/acq_corr.sv",
    "rtl/acq_corr_seq.sv",
    "rtl/acq_cophase_product.sv",
    "rtl/acq_cophase_multiplier.sv",
    "rtl/acq_cophase_cordic.sv",
    "rtl/acq_cophase_ring.sv",
    "rtl/acq_cophase.sv",
    "rtl/acq_detect_compress.sv",
    "rtl/acq_detect_delay.sv",
    "rtl/acq_detect.sv",
    "rtl/acq_regs.sv",
    "rtl/lishui_acq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_adc",
      "period_ns": 2.0032,
      "target_ns": 2.0032
    },
    {
      "port": "hclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "clk_scan",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_adc_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lishui_acq_tb",
    "files": [
      "tb/lishui_acq_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=reset_core",
      "+test=reset_adc",
      "+test=reset_bus +verilator+rand+reset+2",
      "+test=reset_all +seed=1 +verilator+rand+reset+2",
      "+test=reset_config",
      "+test=reset_fifo",
      "+test=backpressure",
      "+test=gaps",
      "+test=config_change",
      "+test=cases",
      "+test=antenna_enable"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/acq_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_fold_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
