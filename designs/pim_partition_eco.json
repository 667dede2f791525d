{
  "top": "pim_partition",
  "files": [
    "build/eco/rtl/pim_partition.sv",
    "build/eco/rtl/pim_sequencer.sv",
    "build/eco/rtl/pim_command_queue.sv",
    "build/eco/rtl/pim_write_tracker.sv",
    "build/eco/rtl/pim_lane.sv",
    "build/eco/rtl/pim_operand_queue.sv",
    "build/eco/rtl/pim_alu.sv",
    "build/eco/rtl/pim_writeback_queue.sv",
    "build/eco/rtl/pim_return_buffer.sv",
    "build/eco/rtl/pim_bank_arbiter.sv",
    "build/eco/rtl/pim_regfile_bank.sv",
    "build/eco/rtl/pim_completion_tracker.sv",
    "build/eco/rtl/pim_return_port.sv",
    "build/eco/rtl/pim_address_generator.sv",
    "build/eco/rtl/pim_req_path.sv",
    "build/eco/rtl/pim_addr_queue.sv",
    "build/eco/rtl/pim_crossbar.sv",
    "build/eco/rtl/pim_bank_queue.sv",
    "build/eco/rtl/pim_req_port.sv",
    "build/eco/rtl/pim_reduction_port.sv",
    "build/eco/rtl/pim_slide_port.sv",
    "build/eco/rtl/pim_ring_node.sv",
    "build/eco/rtl/pim_status_snapshot.sv",
    "build/eco/rtl/pim_sync.sv",
    "build/eco/rtl/pim_reset_sync.sv",
    "build/eco/rtl/pim_clock_gate.sv"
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
      "build/eco/rtl/pim_top.sv",
      "build/eco/rtl/pim_dispatcher.sv",
      "build/eco/rtl/pim_reduction_network.sv",
      "build/eco/rtl/pim_reduction_alu.sv",
      "build/eco/rtl/pim_slide_network.sv",
      "build/eco/rtl/pim_ring_master.sv",
      "build/eco/rtl/pim_bus_stage.sv",
      "build/eco/rtl/pim_fifo.sv",
      "build/eco/tb/pim_bench_pkg.sv",
      "build/eco/tb/pim_channel_model.sv",
      "build/eco/tb/pim_ring_driver.sv",
      "build/eco/tb/pim_tb.sv"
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
