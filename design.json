{
  "top": "binner",
  "files": [
    "rtl/binner_pkg.sv",
    "rtl/axi_slave.sv",
    "rtl/bin_command.sv",
    "rtl/bin_hit_fifo.sv",
    "rtl/bin_scheduler.sv",
    "rtl/bin_update.sv",
    "rtl/binner.sv",
    "rtl/chunk_queue.sv",
    "rtl/clock_gate.sv",
    "rtl/coverage.sv",
    "rtl/csr.sv",
    "rtl/event_counter.sv",
    "rtl/list_queue.sv",
    "rtl/reset_pipe.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/sram_sp_64x28.sv",
    "rtl/tail_bank.sv",
    "rtl/tri_queue.sv",
    "rtl/tri_setup.sv",
    "rtl/update_slots.sv",
    "rtl/vtx_in.sv",
    "rtl/warp.sv",
    "rtl/warp_breakpoints.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "axi_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "binner_tb",
    "files": [
      "tb/models/icg_cell.sv",
      "tb/models/fakeram7_64x28.sv",
      "tb/models/fakeregfile_128x64.sv",
      "tb/binner_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=six_bin",
      "+test=quarter",
      "+test=idle",
      "+test=random +seed=1",
      "+test=config",
      "+test=boundary",
      "+test=tiled",
      "+test=large_small",
      "+test=exhaust",
      "+test=clear",
      "+test=resets"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/binner_model.py",
  "macros": [
    "fakeram7_64x28",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/binner.sdc"
    ]
  },
  "goal": {
    "figure": "bench_vertex_rate",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}