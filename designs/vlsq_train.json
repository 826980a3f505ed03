{
  "top": "vlsq",
  "files": [
    "rtl/vlsq_pkg.sv",
    "build/train/rtl/vlsq.sv",
    "rtl/vlsq_agu.sv",
    "rtl/vlsq_clock_gate.sv",
    "rtl/vlsq_coarse.sv",
    "rtl/vlsq_idxbuf.sv",
    "rtl/vlsq_lwt.sv",
    "rtl/vlsq_opq.sv",
    "rtl/vlsq_range.sv",
    "build/train/rtl/vlsq_regs.sv",
    "rtl/vlsq_rf32x46.sv",
    "rtl/vlsq_rf64x64.sv",
    "rtl/vlsq_slice.sv",
    "rtl/vlsq_sync.sv",
    "rtl/vlsq_xbar.sv",
    "rtl/slice/vlsq_slice_highest.sv",
    "rtl/slice/vlsq_slice_input.sv",
    "rtl/slice/vlsq_slice_store_buffer.sv",
    "rtl/slice/vlsq_slice_tracker.sv",
    "rtl/slice/vlsq_slice_two_or_more.sv",
    "rtl/slice/vlsq_slice_youngest.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vlsq_tb",
    "files": [
      "tb/vlsq_tb_pkg.sv",
      "tb/vlsq_tb_reg_host.sv",
      "tb/vlsq_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases/vlsq_cases_ops.hex",
      "tests/cases/vlsq_cases_elements.hex"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=strided +seed=3",
      "+test=indexed +seed=4",
      "+test=squash +seed=5",
      "+test=core_reset +seed=6",
      "+test=reg_reset +seed=7",
      "+test=reg_core +seed=9",
      "+test=flush_window +seed=10",
      "+test=bank_hold +seed=11",
      "+test=cases +group=1,2,3,4,5,12",
      "+test=random +seed=1 +random_ops=720",
      "+test=freeze +seed=8"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference.py",
  "macros": [
    {
      "name": "fakeregfile_64x64",
      "model": [
        "tb/models/fakeregfile_64x64.sv"
      ]
    },
    {
      "name": "fakeregfile_32x46",
      "model": [
        "tb/models/fakeregfile_32x46.sv"
      ]
    },
    {
      "name": "vlsq_slice"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "build/vlsq_train/constraints/vlsq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_checks_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
