{
  "top": "qm_slice",
  "files": [
    "rtl/common/qm_clock_gate.sv",
    "rtl/slice/qm_link_ram.sv",
    "rtl/slice/qm_table_ram.sv",
    "rtl/slice/qm_write_buffer.sv",
    "rtl/slice/qm_link_arbiter.sv",
    "rtl/slice/qm_queue_state.sv",
    "rtl/slice/qm_head_update_store.sv",
    "rtl/slice/qm_table_clear.sv",
    "rtl/slice/qm_slice_config.sv",
    "rtl/slice/qm_free_list.sv",
    "rtl/slice/qm_enqueue.sv",
    "rtl/slice/qm_dequeue.sv",
    "rtl/slice/qm_age_sweep.sv",
    "rtl/slice/qm_drop_walk.sv",
    "rtl/slice/qm_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "qm_tb",
    "instance": "dut.u_slice_0",
    "files": [
      "rtl/common/qm_sync_2ff.sv",
      "rtl/common/qm_reset_sync.sv",
      "rtl/top/qm_core_reset.sv",
      "rtl/top/qm_timestamp.sv",
      "rtl/top/qm_ahb_slave.sv",
      "rtl/top/qm_registers.sv",
      "rtl/top/qm_drop_counter_bank.sv",
      "rtl/top/qm_drop_counters.sv",
      "rtl/top/qm_column_stage.sv",
      "rtl/top/qm_lane_station.sv",
      "rtl/top/qm_bist_sequencer.sv",
      "rtl/top/qm_top.sv",
      "model/qm_model_pkg.sv",
      "tb/qm_tb_pkg.sv",
      "tb/qm_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload",
      "+test=shallow",
      "+test=banks",
      "+test=sweep",
      "+test=aging",
      "+test=resets",
      "+test=bist",
      "+test=parity",
      "+test=longpacket",
      "+test=ordering",
      "+test=cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/qm_model_pkg.sv",
  "macros": [
    "fakeram7_256x32",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/qm_slice/setup.tcl",
    "sdc": [
      "constraints/qm_slice/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
