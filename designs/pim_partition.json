{
  "top": "pim_partition",
  "files": [
    "rtl/pim_partition.sv",
    "rtl/pim_sequencer.sv",
    "rtl/pim_command_queue.sv",
    "rtl/pim_write_tracker.sv",
    "rtl/pim_lane.sv",
    "rtl/pim_operand_queue.sv",
    "rtl/pim_alu.sv",
    "rtl/pim_writeback_queue.sv",
    "rtl/pim_return_buffer.sv",
    "rtl/pim_bank_arbiter.sv",
    "rtl/pim_regfile_bank.sv",
    "rtl/pim_completion_tracker.sv",
    "rtl/pim_return_port.sv",
    "rtl/pim_address_generator.sv",
    "rtl/pim_req_path.sv",
    "rtl/pim_addr_queue.sv",
    "rtl/pim_crossbar.sv",
    "rtl/pim_bank_queue.sv",
    "rtl/pim_req_port.sv",
    "rtl/pim_reduction_port.sv",
    "rtl/pim_slide_port.sv",
    "rtl/pim_ring_node.sv",
    "rtl/pim_status_snapshot.sv",
    "rtl/pim_sync.sv",
    "rtl/pim_reset_sync.sv",
    "rtl/pim_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pim_tb",
    "files": [
      "rtl/pim_top.sv",
      "rtl/pim_dispatcher.sv",
      "rtl/pim_reduction_network.sv",
      "rtl/pim_reduction_alu.sv",
      "rtl/pim_slide_network.sv",
      "rtl/pim_ring_master.sv",
      "rtl/pim_bus_stage.sv",
      "rtl/pim_fifo.sv",
      "tb/pim_bench_pkg.sv",
      "tb/pim_channel_model.sv",
      "tb/pim_ring_driver.sv",
      "tb/pim_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=latency48",
      "+test=chain",
      "+test=release",
      "+test=sameword",
      "+test=slide",
      "+test=reduce",
      "+test=ring",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random",
      "+test=starve"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/pim_partition/settings.tcl",
    "sdc": [
      "constraints/pim_partition.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
