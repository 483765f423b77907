{
  "top": "sce_top",
  "files": [
    "build/eco/r12/rtl/lib/sce_clock_gate.sv",
    "build/eco/r12/rtl/lib/sce_fifo.sv",
    "build/eco/r12/rtl/lib/sce_reset_sync.sv",
    "build/eco/r12/rtl/lib/sce_sram_256x64.sv",
    "build/eco/r12/rtl/lib/sce_sram_64x256.sv",
    "build/eco/r12/rtl/lib/sce_sync.sv",
    "build/eco/r12/rtl/lane/lane_fence.sv",
    "build/eco/r12/rtl/lane/lane_gather.sv",
    "build/eco/r12/rtl/lane/lane_port.sv",
    "build/eco/r12/rtl/lane/lane_probe.sv",
    "build/eco/r12/rtl/lane/lane_result.sv",
    "build/eco/r12/rtl/lane/lane_sequencer.sv",
    "build/eco/r12/rtl/lane/lane_writer.sv",
    "build/eco/r12/rtl/lane/sce_lane.sv",
    "build/eco/r12/rtl/mac/mac_accumulator.sv",
    "build/eco/r12/rtl/mac/mac_array.sv",
    "build/eco/r12/rtl/mac/mac_input.sv",
    "build/eco/r12/rtl/mac/mac_issue.sv",
    "build/eco/r12/rtl/mac/mac_requant.sv",
    "build/eco/r12/rtl/mac/mac_weights.sv",
    "build/eco/r12/rtl/mac/sce_mac.sv",
    "build/eco/r12/rtl/top/sce_bypass_skid.sv",
    "build/eco/r12/rtl/top/sce_csr.sv",
    "build/eco/r12/rtl/top/sce_drain.sv",
    "build/eco/r12/rtl/top/sce_lane_write.sv",
    "build/eco/r12/rtl/top/sce_load_port.sv",
    "build/eco/r12/rtl/top/sce_loader.sv",
    "build/eco/r12/rtl/top/sce_mac_arb.sv",
    "build/eco/r12/rtl/top/sce_pool.sv",
    "build/eco/r12/rtl/top/sce_round_robin.sv",
    "build/eco/r12/rtl/top/sce_skid.sv",
    "build/eco/r12/rtl/top/sce_status.sv",
    "build/eco/r12/rtl/top/sce_top.sv",
    "build/eco/r12/rtl/top/sce_xbar.sv",
    "build/eco/r12/rtl/top/sce_xbar_network.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "sce_tb",
    "files": [
      "build/eco/r12/tb/sce_tb.sv"
    ],
    "inc": [
      "build/eco/r12/tb"
    ],
    "data": [
      "tests/cases",
      "build/eco/r12/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=registers",
      "+test=swap",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=edges",
      "+test=wall",
      "+test=sequence",
      "+test=errors",
      "+test=release22 +cases=build/eco/r12/tests/cases +sram_fill=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": [
    {
      "name": "sce_lane"
    },
    {
      "name": "sce_mac"
    },
    {
      "name": "fakeram_256x64",
      "model": "build/eco/r12/tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_top/config.mk",
    "sdc": [
      "constraints/sce_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_voxel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
