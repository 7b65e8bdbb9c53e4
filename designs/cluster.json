{
  "top": "spa_cluster",
  "files": [
    "rtl/spa_sram_256x64.v",
    "rtl/spa_clock_gate.v",
    "rtl/spa_lrf.v",
    "rtl/spa_alu.v",
    "rtl/spa_mul.v",
    "rtl/spa_comm.v",
    "rtl/spa_decode.v",
    "rtl/spa_icsw.v",
    "rtl/spa_bank_arbiter.v",
    "rtl/spa_landing_fifo.v",
    "rtl/spa_mem_lane.v",
    "rtl/spa_stream_in.v",
    "rtl/spa_stream_out.v",
    "rtl/spa_srf.v",
    "rtl/spa_cluster.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "spa_tb",
    "files": [
      "rtl/spa_sram_256x128.v",
      "rtl/spa_sram_128x64_1r1w.v",
      "rtl/spa_clock_tap.v",
      "rtl/spa_lsu_agen.v",
      "rtl/spa_lsu_fifo.v",
      "rtl/spa_lsu_queue.v",
      "rtl/spa_lsu_drain.v",
      "rtl/spa_lsu_lanes.v",
      "rtl/spa_lsu_rd.v",
      "rtl/spa_lsu_wr.v",
      "rtl/spa_lsu.v",
      "rtl/spa_host.v",
      "rtl/spa_useq.v",
      "rtl/spa_xsw.v",
      "rtl/spa_spine_uop.v",
      "rtl/spa_spine_mem.v",
      "rtl/spa_stream_ctl.v",
      "rtl/spa_reset.v",
      "rtl/spa_taps.v",
      "rtl/spa_array.v",
      "tb/spa_axi_mem.sv",
      "tb/spa_ctl_driver.sv",
      "tb/spa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_cluster_0",
    "plusargs": [
      "+test=workload",
      "+test=ops",
      "+test=lengths",
      "+test=bank_share",
      "+test=kernel_tail",
      "+test=strided",
      "+test=indexed",
      "+test=axi_errors",
      "+test=ucode",
      "+test=reset_rst",
      "+test=reset_por",
      "+test=reset_stall"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/spa_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cluster/config.mk",
    "sdc": [
      "constraints/cluster_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "Dally et al., Stream Processors: Programmability with Efficiency, ACM Queue, March 2004"
    ]
  }
}
