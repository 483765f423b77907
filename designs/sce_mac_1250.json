{
  "top": "sce_mac",
  "files": [
    "build/g1250/rtl/lib/sce_clock_gate.sv",
    "build/g1250/rtl/lib/sce_fifo.sv",
    "build/g1250/rtl/lib/sce_reset_sync.sv",
    "build/g1250/rtl/lib/sce_sram_64x256.sv",
    "build/g1250/rtl/lib/sce_sync.sv",
    "build/g1250/rtl/mac/mac_accumulator.sv",
    "build/g1250/rtl/mac/mac_array.sv",
    "build/g1250/rtl/mac/mac_input.sv",
    "build/g1250/rtl/mac/mac_issue.sv",
    "build/g1250/rtl/mac/mac_requant.sv",
    "build/g1250/rtl/mac/mac_weights.sv",
    "build/g1250/rtl/mac/sce_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sce_tb",
    "files": [
      "build/g1250/rtl/lib/sce_sram_256x64.sv",
      "build/g1250/rtl/lane/lane_fence.sv",
      "build/g1250/rtl/lane/lane_gather.sv",
      "build/g1250/rtl/lane/lane_port.sv",
      "build/g1250/rtl/lane/lane_probe.sv",
      "build/g1250/rtl/lane/lane_result.sv",
      "build/g1250/rtl/lane/lane_sequencer.sv",
      "build/g1250/rtl/lane/lane_writer.sv",
      "build/g1250/rtl/lane/sce_lane.sv",
      "build/g1250/rtl/top/sce_bypass_skid.sv",
      "build/g1250/rtl/top/sce_csr.sv",
      "build/g1250/rtl/top/sce_drain.sv",
      "build/g1250/rtl/top/sce_lane_write.sv",
      "build/g1250/rtl/top/sce_load_port.sv",
      "build/g1250/rtl/top/sce_loader.sv",
      "build/g1250/rtl/top/sce_mac_arb.sv",
      "build/g1250/rtl/top/sce_pool.sv",
      "build/g1250/rtl/top/sce_round_robin.sv",
      "build/g1250/rtl/top/sce_skid.sv",
      "build/g1250/rtl/top/sce_status.sv",
      "build/g1250/rtl/top/sce_top.sv",
      "build/g1250/rtl/top/sce_xbar.sv",
      "build/g1250/rtl/top/sce_xbar_network.sv",
      "build/eco/tb/sce_tb.sv"
    ],
    "inc": [
      "build/eco/tb"
    ],
    "data": [
      "tests/cases",
      "build/eco/tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_mac",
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
      "+test=parity +cases=build/eco/tests/cases +sram_fill=7"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/sce_model.py",
  "macros": [
    {
      "name": "fakeram7_64x256",
      "model": "tb/models/fakeram7_64x256.sv"
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/sce_mac/config_1250.mk",
    "sdc": [
      "constraints/sce_mac_1250_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
