{
  "top": "ffbp_engine",
  "files": [
    "rtl/sync_bit.sv",
    "rtl/clock_gate.sv",
    "rtl/core_reset.sv",
    "rtl/ahb_regs.sv",
    "rtl/offset_product.sv",
    "rtl/descriptor_sequencer.sv",
    "rtl/window_loader.sv",
    "rtl/range_gen.sv",
    "rtl/sqrt_pipe.sv",
    "rtl/phase_mul.sv",
    "rtl/interp.sv",
    "rtl/rotator.sv",
    "rtl/pair_acc.sv",
    "rtl/ring_ram.sv",
    "rtl/lane.sv",
    "rtl/output_packer.sv",
    "rtl/ffbp_engine.sv",
    "rtl/macros/fakeregfile_128x64.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "fab_clk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fab_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "ffbp_tb",
    "files": [
      "tb/ffbp_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=backpressure,ready_after_valid",
      "+test=starved,hold_order",
      "+test=drift,ring_edge",
      "+test=errors",
      "+test=partial,geometry",
      "+test=core_reset,flush_reset",
      "+test=fab_reset,fab_reset_edge",
      "+test=registers,sync_skew",
      "+test=flush_enable,flush_stall"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/spec.rst",
  "model": "model/ffbp_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/ffbp_engine_func.sdc"
    ]
  },
  "goal": {
    "figure": "child_per_lane_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Hast and Johansson, Fast Factorized Back-Projection in an FPGA"
    ]
  }
}
