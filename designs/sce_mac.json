{
  "top": "sce_mac",
  "files": [
    "rtl/lib/sce_clock_gate.sv",
    "rtl/lib/sce_fifo.sv",
    "rtl/lib/sce_reset_sync.sv",
    "rtl/lib/sce_sram_64x256.sv",
    "rtl/lib/sce_sync.sv",
    "rtl/mac/mac_accumulator.sv",
    "rtl/mac/mac_array.sv",
    "rtl/mac/mac_input.sv",
    "rtl/mac/mac_issue.sv",
    "rtl/mac/mac_requant.sv",
    "rtl/mac/mac_weights.sv",
    "rtl/mac/sce_mac.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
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
      "rtl/lib/sce_sram_256x64.sv",
      "rtl/lane/lane_fence.sv",
      "rtl/lane/lane_gather.sv",
      "rtl/lane/lane_port.sv",
      "rtl/lane/lane_probe.sv",
      "rtl/lane/lane_result.sv",
      "rtl/lane/lane_sequencer.sv",
      "rtl/lane/lane_writer.sv",
      "rtl/lane/sce_lane.sv",
      "rtl/top/sce_bypass_skid.sv",
      "rtl/top/sce_csr.sv",
      "rtl/top/sce_drain.sv",
      "rtl/top/sce_lane_write.sv",
      "rtl/top/sce_load_port.sv",
      "rtl/top/sce_loader.sv",
      "rtl/top/sce_mac_arb.sv",
      "rtl/top/sce_pool.sv",
      "rtl/top/sce_round_robin.sv",
      "rtl/top/sce_skid.sv",
      "rtl/top/sce_status.sv",
      "rtl/top/sce_top.sv",
      "rtl/top/sce_xbar.sv",
      "rtl/top/sce_xbar_network.sv",
      "tb/sce_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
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
      "+test=errors"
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
    "config": "flow/sce_mac/config.mk",
    "sdc": [
      "constraints/sce_mac_func.sdc"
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
