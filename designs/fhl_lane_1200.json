{
  "top": "fhl_lane",
  "files": [
    "rtl/cap_stage.v",
    "rtl/clock_gate.v",
    "rtl/cp_builder.v",
    "rtl/dl_compress.v",
    "rtl/downlink.v",
    "rtl/egress_mux.v",
    "rtl/fhl_lane.v",
    "rtl/grid_channel.v",
    "rtl/grid_read.v",
    "rtl/grid_write.v",
    "rtl/lane_regs.v",
    "rtl/prb_buffer.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_256x64.v",
    "rtl/sync_2ff.v",
    "rtl/table_merge.v",
    "rtl/ul_decompress.v",
    "rtl/ul_parser.v",
    "rtl/up_builder.v",
    "rtl/uplink.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "rtl/fhl_top.v",
      "rtl/reg_hub.v",
      "rtl/sym_timer.v",
      "rtl/iq_station.v",
      "rtl/hub_station.v",
      "rtl/sym_station.v",
      "model/fhl_model_pkg.sv",
      "tb/fhl_tb_pkg.sv",
      "tb/fhl_tb.sv"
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
      "+test=late_readout,min_period +seed=5",
      "+test=readout_hold,readout_order,readout_backlog +seed=7",
      "+test=downlink_edges,cplane_strobes +seed=8",
      "+test=reset_core +seed=9",
      "+test=reset_ctrl,reset_sweep +seed=10",
      "+test=reset_sweep,reset_ctrl,cplane_strobes +seed=11 +ctrl_ps=4016 +verilator+rand+reset+2 +verilator+seed+11",
      "+test=reset_core +seed=12 +ctrl_ps=3988 +verilator+rand+reset+2 +verilator+seed+12",
      "+test=long_delay,timer_restart,readout_limit +seed=15"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fhl_model_pkg.sv",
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
