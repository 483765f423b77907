{
  "top": "sce_top",
  "files": [
    "build/g1250/r22/rtl/lib/sce_clock_gate.sv",
    "build/g1250/r22/rtl/lib/sce_fifo.sv",
    "build/g1250/r22/rtl/lib/sce_reset_sync.sv",
    "build/g1250/r22/rtl/lib/sce_sram_256x64.sv",
    "build/g1250/r22/rtl/lib/sce_sram_64x256.sv",
    "build/g1250/r22/rtl/lib/sce_sync.sv",
    "build/g1250/r22/rtl/lane/lane_fence.sv",
    "build/g1250/r22/rtl/lane/lane_gather.sv",
    "build/g1250/r22/rtl/lane/lane_port.sv",
    "build/g1250/r22/rtl/lane/lane_probe.sv",
    "build/g1250/r22/rtl/lane/lane_result.sv",
    "build/g1250/r22/rtl/lane/lane_sequencer.sv",
    "build/g1250/r22/rtl/lane/lane_writer.sv",
    "build/g1250/r22/rtl/lane/sce_lane.sv",
    "build/g1250/r22/rtl/mac/mac_accumulator.sv",
    "build/g1250/r22/rtl/mac/mac_array.sv",
    "build/g1250/r22/rtl/mac/mac_input.sv",
    "build/g1250/r22/rtl/mac/mac_issue.sv",
    "build/g1250/r22/rtl/mac/mac_requant.sv",
    "build/g1250/r22/rtl/mac/mac_weights.sv",
    "build/g1250/r22/rtl/mac/sce_mac.sv",
    "build/g1250/r22/rtl/top/sce_bypass_skid.sv",
    "build/g1250/r22/rtl/top/sce_csr.sv",
    "build/g1250/r22/rtl/top/sce_drain.sv",
    "build/g1250/r22/rtl/top/sce_lane_write.sv",
    "build/g1250/r22/rtl/top/sce_load_port.sv",
    "build/g1250/r22/rtl/top/sce_loader.sv",
    "build/g1250/r22/rtl/top/sce_mac_arb.sv",
    "build/g1250/r22/rtl/top/sce_pool.sv",
    "build/g1250/r22/rtl/top/sce_round_robin.sv",
    "build/g1250/r22/rtl/top/sce_skid.sv",
    "build/g1250/r22/rtl/top/sce_status.sv",
    "build/g1250/r22/rtl/top/sce_top.sv",
    "build/g1250/r22/rtl/top/sce_xbar.sv",
    "build/g1250/r22/rtl/top/sce_xbar_network.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6,
      "target_ns": 1.6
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
      "build/g1250/r22/tb/sce_tb.sv"
    ],
    "inc": [
      "build/g1250/r22/tb"
    ],
    "data": [
      "tests/cases",
      "build/eco/tests/cases",
      "build/g1250/r22/tests/cases"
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
      "+test=release22 +cases=build/g1250/r22/tests/cases +sram_fill=7"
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
      "model": "build/eco/tb/models/fakeram_256x64.sv"
    },
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_top/config_1250.mk",
    "sdc": [
      "constraints/sce_top_1250_func.sdc"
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
