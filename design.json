{
  "top": "rseq",
  "files": [
    "rtl/rseq_pkg.sv",
    "rtl/rseq.sv",
    "rtl/rseq_admission.sv",
    "rtl/rseq_axi_slave.sv",
    "rtl/rseq_csr.sv",
    "rtl/rseq_ingress.sv",
    "rtl/rseq_mbist_ctrl.sv",
    "rtl/rseq_merge_node.sv",
    "rtl/rseq_merge_tree.sv",
    "rtl/rseq_risk_engine.sv",
    "rtl/rseq_sequencer.sv",
    "rtl/rseq_sram_1p128x64.sv",
    "rtl/rseq_sram_1p256x32.sv",
    "rtl/rseq_sram_2p128x64.sv",
    "rtl/rseq_sram_2p64x64.sv",
    "rtl/rseq_sram_bist.sv",
    "rtl/rseq_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "aclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "rseq_tb",
    "files": [
      "tb/rseq_model_pkg.sv",
      "tb/rseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=slots",
      "+test=admission",
      "+test=held",
      "+test=two_epochs",
      "+test=tables",
      "+test=resets_core",
      "+test=resets_axi",
      "+test=mbist",
      "+test=mbist_faults",
      "+test=axi",
      "+test=random"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/rseq_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_decisions_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Dutt and Deng, A Probability-Based Approach to VLSI Circuit Partitioning"
    ]
  }
}
