{
  "top": "fcu_tile",
  "files": [
    "build/eco/src/rtl/fcu_pkg.sv",
    "build/eco/src/rtl/common/fcu_clock_gate.sv",
    "build/eco/src/rtl/common/fcu_reset_sync.sv",
    "build/eco/src/rtl/common/fcu_sync.sv",
    "build/eco/src/rtl/tile/fcu_link_count.sv",
    "build/eco/src/rtl/tile/fcu_tx_link.sv",
    "build/eco/src/rtl/tile/fcu_cell_inject.sv",
    "build/eco/src/rtl/tile/fcu_mask_table.sv",
    "build/eco/src/rtl/tile/fcu_lookup.sv",
    "build/eco/src/rtl/tile/fcu_rx_link.sv",
    "build/eco/src/rtl/tile/fcu_cell_receive.sv",
    "build/eco/src/rtl/tile/fcu_depth_compare.sv",
    "build/eco/src/rtl/tile/fcu_status_builder.sv",
    "build/eco/src/rtl/tile/fcu_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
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
    "top": "fcu_tb",
    "files": [
      "build/eco/src/rtl/top/fcu_event_counter.sv",
      "build/eco/src/rtl/top/fcu_station.sv",
      "build/eco/src/rtl/top/fcu_packer.sv",
      "build/eco/src/rtl/top/fcu_summary.sv",
      "build/eco/src/rtl/top/fcu_sender.sv",
      "build/eco/src/rtl/top/fcu_age_tick.sv",
      "build/eco/src/rtl/top/fcu_registers.sv",
      "build/eco/src/rtl/top/fcu_reg_port.sv",
      "build/eco/src/rtl/top/fcu_top.sv",
      "build/eco/src/tb/fcu_model_pkg.sv",
      "build/eco/src/tb/fcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_tile_0",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=receive",
      "+test=refresh",
      "+test=thresholds",
      "+test=ageing",
      "+test=registers",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2",
      "+test=faults +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/fcu_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/fcu_tile_fast.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
