{
  "top": "vec_part",
  "files": [
    "rtl/vec_pkg.sv",
    "rtl/vec_alu.sv",
    "rtl/vec_bank_if.sv",
    "rtl/vec_clock_gate.sv",
    "rtl/vec_collector.sv",
    "rtl/vec_fma.sv",
    "rtl/vec_fma_multiplier.sv",
    "rtl/vec_lane.sv",
    "rtl/vec_leading_zeros.sv",
    "rtl/vec_part.sv",
    "rtl/vec_regfile_ram.sv",
    "rtl/vec_ring_node.sv",
    "rtl/vec_sync.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "lampang_vec_tb",
    "files": [
      "rtl/vec_arb_pkg.sv",
      "rtl/lampang_vec.sv",
      "rtl/vec_arb_pick.sv",
      "rtl/vec_arb_select.sv",
      "rtl/vec_arbiter.sv",
      "rtl/vec_collector_copy.sv",
      "rtl/vec_compressor.sv",
      "rtl/vec_decode.sv",
      "rtl/vec_dispatch.sv",
      "rtl/vec_elem_gen.sv",
      "rtl/vec_gather_unit.sv",
      "rtl/vec_index_store.sv",
      "rtl/vec_issue.sv",
      "rtl/vec_load_beats.sv",
      "rtl/vec_mask_buffer.sv",
      "rtl/vec_read_xbar.sv",
      "rtl/vec_req_queue.sv",
      "rtl/vec_scoreboard.sv",
      "rtl/vec_slot_table.sv",
      "rtl/vec_store_beats.sv",
      "rtl/vec_uop_queue.sv",
      "rtl/vec_write_slots.sv",
      "rtl/vec_write_xbar.sv",
      "tb/lampang_vec_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_part_nw",
    "plusargs": [
      "+test=workload",
      "+test=fp",
      "+test=int",
      "+test=mask",
      "+test=gather_scatter",
      "+test=lsu",
      "+test=hazards",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/vec_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/vec_part.sdc"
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
