{
  "top": "dcu_top",
  "files": [
    "rtl/dcu_sync.sv",
    "rtl/dcu_reset_sync.sv",
    "rtl/dcu_clock_gate.sv",
    "rtl/dcu_hist_ram.sv",
    "rtl/dcu_cap_ram.sv",
    "rtl/dcu_exp_ram.sv",
    "rtl/dcu_cap_input.sv",
    "rtl/dcu_cross_fifo.sv",
    "rtl/dcu_regroup.sv",
    "rtl/dcu_exp_port.sv",
    "rtl/dcu_compare.sv",
    "rtl/dcu_fail_log.sv",
    "rtl/dcu_hist_lane.sv",
    "rtl/dcu_cap_store.sv",
    "rtl/dcu_readout.sv",
    "rtl/dcu_ring_node.sv",
    "rtl/dcu_csr.sv",
    "rtl/dcu_channel.sv",
    "rtl/dcu_exp_store.sv",
    "rtl/dcu_upload.sv",
    "rtl/dcu_download.sv",
    "rtl/dcu_sequencer.sv",
    "rtl/dcu_top_csr.sv",
    "rtl/dcu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "cap_clk0",
      "period_ns": 1.8182,
      "target_ns": 1.8182
    },
    {
      "port": "cap_clk1",
      "period_ns": 1.8182,
      "target_ns": 1.8182
    },
    {
      "port": "cap_clk2",
      "period_ns": 1.8182,
      "target_ns": 1.8182
    },
    {
      "port": "cap_clk3",
      "period_ns": 1.8182,
      "target_ns": 1.8182
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cap_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "cap_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "cap_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "cap_rst_n3",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dcu_tb",
    "files": [
      "tb/dcu_tb_pkg.sv",
      "tb/dcu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=peak",
      "+test=resets",
      "+test=crossings",
      "+test=compare",
      "+test=phase",
      "+test=histogram",
      "+test=trigger",
      "+test=abort",
      "+test=readout",
      "+test=ring",
      "+test=stopped"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/dcu_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "fakeram_256x128",
    "dcu_channel"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dcu_top/setup.tcl",
    "sdc": [
      "constraints/dcu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
