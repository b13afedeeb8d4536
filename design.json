{
  "top": "dojran_qrd",
  "files": [
    "rtl/qrd_clock_gate.sv",
    "rtl/qrd_sync.sv",
    "rtl/qrd_reset_sync.sv",
    "rtl/qrd_clock_mux.sv",
    "rtl/qrd_sram_64x256.sv",
    "rtl/qrd_in_unpack.sv",
    "rtl/qrd_budget.sv",
    "rtl/qrd_in_buffer.sv",
    "rtl/qrd_isqrt.sv",
    "rtl/qrd_givens_coef.sv",
    "rtl/qrd_cmul.sv",
    "rtl/qrd_lane.sv",
    "rtl/qrd_work_buffer.sv",
    "rtl/qrd_sequencer.sv",
    "rtl/qrd_out_buffer.sv",
    "rtl/qrd_out_pack.sv",
    "rtl/qrd_apb_bridge.sv",
    "rtl/qrd_regs.sv",
    "rtl/qrd_bus_stage.sv",
    "rtl/dojran_qrd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
    "top": "dojran_qrd_tb",
    "files": [
      "tb/qrd_bench.sv",
      "tb/dojran_qrd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ready +seed=3",
      "+test=reset_core +seed=5",
      "+test=reset_apb +seed=2",
      "+test=steady",
      "+test=directed",
      "+test=subint +seed=7",
      "+test=protocol",
      "+verilator+rand+reset+2 +verilator+seed+9 +test=discard",
      "+test=apb +seed=4",
      "+test=bus +seed=11",
      "+test=lone"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/qrd_model.py",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mfact_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Adaptive Resource Scheduling for Energy Efficient QRD Processor with DVFS, Sections III-A.1 and III-A.2"
    ]
  }
}
