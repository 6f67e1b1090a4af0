{
  "top": "tub_slice",
  "files": [
    "rtl/tub_pkg.sv",
    "rtl/tub_clock_gate.sv",
    "rtl/tub_clock_mux.sv",
    "rtl/tub_sram.sv",
    "rtl/tub_find_first.sv",
    "rtl/tub_rotate_pick.sv",
    "rtl/tub_onehot_encode.sv",
    "rtl/tub_message_queue.sv",
    "rtl/tub_stream_hop.sv",
    "rtl/tub_egress_hop.sv",
    "rtl/tub_write_set_table.sv",
    "rtl/tub_data_store.sv",
    "rtl/tub_ownership_engine.sv",
    "rtl/tub_snoop_responder.sv",
    "rtl/tub_commit_sequencer.sv",
    "rtl/tub_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tub_tb",
    "files": [
      "rtl/tub_sync.sv",
      "rtl/tub_reset_sync.sv",
      "rtl/tub_delay_line.sv",
      "rtl/tub_test_clock.sv",
      "rtl/tub_distributor.sv",
      "rtl/tub_link_merge.sv",
      "rtl/tub_coordinator.sv",
      "rtl/tub_registers.sv",
      "rtl/tub.sv",
      "tb/fakeram7_64x256_model.sv",
      "tb/tub_tb_pkg.sv",
      "tb/tub_fabric_driver.sv",
      "tb/tub_host_model.sv",
      "tb/tub_apb_driver.sv",
      "tb/tub_ref_model.sv",
      "tb/tub_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=conflict",
      "+test=capacity",
      "+test=snoop_race",
      "+test=abort_race",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=reset_both",
      "+test=registers",
      "+test=model_cases",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/tub_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings/tub_slice.tcl",
    "sdc": [
      "constraints/tub_slice_flow.sdc"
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
