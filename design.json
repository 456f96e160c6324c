{
  "top": "hba",
  "files": [
    "rtl/hba_pkg.sv",
    "rtl/hba.sv",
    "rtl/hba_apb.sv",
    "rtl/hba_beacon_stage.sv",
    "rtl/hba_beacon_step.sv",
    "rtl/hba_clock_gate.sv",
    "rtl/hba_control.sv",
    "rtl/hba_control_register.sv",
    "rtl/hba_fifo.sv",
    "rtl/hba_host_modify.sv",
    "rtl/hba_host_stage.sv",
    "rtl/hba_ingress.sv",
    "rtl/hba_input_buffer.sv",
    "rtl/hba_report_build.sv",
    "rtl/hba_report_queue.sv",
    "rtl/hba_reset.sv",
    "rtl/hba_sketch_stage.sv",
    "rtl/hba_sram_256x128.sv",
    "rtl/hba_sram_64x256.sv",
    "rtl/hba_statistics.sv",
    "rtl/hba_sweep.sv",
    "rtl/hba_sync.sv",
    "rtl/hba_window.sv"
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
    "sync": true
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hba_tb",
    "files": [
      "tb/hba_tb_pkg.sv",
      "tb/hba_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=same_key",
      "+test=bank_conflict",
      "+test=evict_storm",
      "+test=holds",
      "+test=epoch,epoch_alias,epoch_wrap",
      "+test=thresholds",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=random",
      "+test=sweep_visits"
    ],
    "seconds": 40
  },
  "spec": "doc/spec.rst",
  "model": "model/hba.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hba/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_updates_per_us",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
