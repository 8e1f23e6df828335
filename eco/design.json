{
  "top": "are_slice",
  "files": [
    "build/eco/patched/rtl/are_acc_ram.v",
    "build/eco/patched/rtl/are_block_state.v",
    "build/eco/patched/rtl/are_cfg_cdc.v",
    "build/eco/patched/rtl/are_clock_gate.v",
    "build/eco/patched/rtl/are_in_port.v",
    "build/eco/patched/rtl/are_lane.v",
    "build/eco/patched/rtl/are_lfsr.v",
    "build/eco/patched/rtl/are_out_fifo.v",
    "build/eco/patched/rtl/are_realign.v",
    "build/eco/patched/rtl/are_requant.v",
    "build/eco/patched/rtl/are_reset_sync.v",
    "build/eco/patched/rtl/are_ring_node.v",
    "build/eco/patched/rtl/are_scan.v",
    "build/eco/patched/rtl/are_slice.v",
    "build/eco/patched/rtl/are_sync.v",
    "build/eco/patched/rtl/are_unpack.v"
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
      "build/eco/patched/tb/are_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/eco/patched/tests/cases"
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
  "model": "build/eco/patched/model/are_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/eco/patched/flow/config.mk",
    "sdc": [
      "build/eco/patched/constraints/are_slice.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
