{
  "top": "are_slice",
  "files": [
    "rtl/are_acc_ram.v",
    "rtl/are_block_state.v",
    "rtl/are_cfg_cdc.v",
    "rtl/are_clock_gate.v",
    "rtl/are_in_port.v",
    "rtl/are_lane.v",
    "rtl/are_lfsr.v",
    "rtl/are_out_fifo.v",
    "rtl/are_realign.v",
    "rtl/are_requant.v",
    "rtl/are_reset_sync.v",
    "rtl/are_ring_node.v",
    "rtl/are_scan.v",
    "rtl/are_slice.v",
    "rtl/are_sync.v",
    "rtl/are_unpack.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.853,
      "target_ns": 0.853
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "are_slice_tb",
    "files": [
      "tb/are_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload_bf16",
      "+test=workload_fp32",
      "+test=offsets",
      "+test=values",
      "+test=backpressure",
      "+test=same_slot",
      "+test=config",
      "+test=resets",
      "+test=ring",
      "+test=latency",
      "+test=keep",
      "+test=error_zero"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/are_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/are_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
