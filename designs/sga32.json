{
  "top": "sga",
  "files": [
    "rtl/sga_core_pkg.sv",
    "rtl/sga_clock_gate.sv",
    "rtl/sga_sync.sv",
    "rtl/sga_reset_sync.sv",
    "rtl/sga_col_ram.sv",
    "rtl/sga_table_ram.sv",
    "rtl/sga_pe.sv",
    "rtl/sga_row.sv",
    "rtl/sga_merge.sv",
    "rtl/sga_row_group.sv",
    "rtl/sga_node_seq.sv",
    "rtl/sga_core.sv",
    "rtl/sga_job_queue.sv",
    "rtl/sga_graph_loader.sv",
    "rtl/sga_ring_node.sv",
    "rtl/sga_config_compute.sv",
    "rtl/sga_config.sv",
    "rtl/sga_result_unit.sv",
    "rtl/sga.sv"
  ],
  "inc": [],
  "defines": [
    "SGA_ROWS=32"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sga_tb",
    "files": [
      "model/sga_model_pkg.sv",
      "tb/sga_bench_pkg.sv",
      "tb/sga_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "defines": [
      "SGA_ROWS=32"
    ],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=predecessors",
      "+test=resets",
      "+test=loads",
      "+test=errors",
      "+test=mixed",
      "+test=first_access",
      "+test=config",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/sga_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/sga_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bases_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
