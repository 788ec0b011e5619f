{
  "top": "tsa_tile",
  "files": [
    "rtl/lib/tsa_clock_gate.sv",
    "rtl/lib/tsa_sram_256x32.sv",
    "rtl/tile/tsa_tile.sv",
    "rtl/tile/tsa_tile_command_queue.sv",
    "rtl/tile/tsa_tile_drain.sv",
    "rtl/tile/tsa_tile_fill_queue.sv",
    "rtl/tile/tsa_tile_mac_array.sv",
    "rtl/tile/tsa_tile_operand_select.sv",
    "rtl/tile/tsa_tile_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tsa_tb",
    "files": [
      "rtl/lib/tsa_reset_sync.sv",
      "rtl/lib/tsa_sram_256x128.sv",
      "rtl/lib/tsa_sync.sv",
      "rtl/top/apb_cdc.sv",
      "rtl/top/tsa_apb.sv",
      "rtl/top/tsa_command.sv",
      "rtl/top/tsa_command_input.sv",
      "rtl/top/tsa_core_registers.sv",
      "rtl/top/tsa_egress.sv",
      "rtl/top/tsa_fill_router.sv",
      "rtl/top/tsa_ingress.sv",
      "rtl/top/tsa_lane_control.sv",
      "rtl/top/tsa_lane_queue.sv",
      "rtl/top/tsa_requant_lane.sv",
      "rtl/top/tsa_requantizer.sv",
      "rtl/top/tsa_response_queue.sv",
      "rtl/top/tsa_result_fifo.sv",
      "rtl/top/tsa_result_path.sv",
      "rtl/top/tsa_sequencer.sv",
      "rtl/top/tsa_shift_table.sv",
      "rtl/top/tsa_small_fifo.sv",
      "rtl/top/tsa_top.sv",
      "tb/tsa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile0",
    "plusargs": [
      "+test=products",
      "+test=requant",
      "+test=fills",
      "+test=backpressure",
      "+test=burst",
      "+test=queues",
      "+test=fill_order",
      "+test=malformed",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=stall",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsa_model.py",
  "macros": [
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/tsa_tile.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A Novel Interleaved Mapping Data Layout in Scratch Pad Memory"
    ]
  }
}
