{
  "top": "fhl_lane",
  "files": [
    "build/eco1/src/rtl/cap_stage.v",
    "build/eco1/src/rtl/clock_gate.v",
    "build/eco1/src/rtl/cp_builder.v",
    "build/eco1/src/rtl/dl_compress.v",
    "build/eco1/src/rtl/downlink.v",
    "build/eco1/src/rtl/egress_mux.v",
    "build/eco1/src/rtl/fhl_lane.v",
    "build/eco1/src/rtl/grid_channel.v",
    "build/eco1/src/rtl/grid_read.v",
    "build/eco1/src/rtl/grid_write.v",
    "build/eco1/src/rtl/lane_regs.v",
    "build/eco1/src/rtl/prb_buffer.v",
    "build/eco1/src/rtl/reset_sync.v",
    "build/eco1/src/rtl/sram_256x128.v",
    "build/eco1/src/rtl/sram_256x64.v",
    "build/eco1/src/rtl/sync_2ff.v",
    "build/eco1/src/rtl/table_merge.v",
    "build/eco1/src/rtl/ul_decompress.v",
    "build/eco1/src/rtl/ul_parser.v",
    "build/eco1/src/rtl/up_builder.v",
    "build/eco1/src/rtl/uplink.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "fhl_tb",
    "files": [
      "build/eco1/src/rtl/fhl_top.v",
      "build/eco1/src/rtl/reg_hub.v",
      "build/eco1/src/rtl/sym_timer.v",
      "build/eco1/src/rtl/iq_station.v",
      "build/eco1/src/rtl/hub_station.v",
      "build/eco1/src/rtl/sym_station.v",
      "build/eco1/src/model/fhl_model_pkg.sv",
      "build/eco1/src/tb/fhl_tb_pkg.sv",
      "build/eco1/src/tb/fhl_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_lane0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=registers +seed=3",
      "+test=uplink_errors +seed=4",
      "+test=late_readout +seed=5",
      "+test=min_period +seed=6",
      "+test=readout_hold +seed=7",
      "+test=downlink_edges,cplane_strobes +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ctrl +seed=10",
      "+test=reset_sweep +seed=11 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco1/src/model/fhl_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/fhl_lane.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
