{
  "top": "odtu_slice",
  "files": [
    "rtl/odtu_pkg.sv",
    "rtl/odtu_cdc_handshake.sv",
    "rtl/odtu_clock_gate.sv",
    "rtl/odtu_desync_loop.sv",
    "rtl/odtu_fifo_bank.sv",
    "rtl/odtu_gmp_decode.sv",
    "rtl/odtu_oh_extract.sv",
    "rtl/odtu_phase_acc.sv",
    "rtl/odtu_read_sched.sv",
    "rtl/odtu_regs.sv",
    "rtl/odtu_reset_sync.sv",
    "rtl/odtu_ring_node.sv",
    "rtl/odtu_rx.sv",
    "rtl/odtu_slice.sv",
    "rtl/odtu_slot_demux.sv",
    "rtl/odtu_status_summary.sv",
    "rtl/odtu_sync.sv",
    "rtl/odtu_tpram_128x64.sv",
    "rtl/odtu_tpram_64x64.sv",
    "rtl/odtu_tx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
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
    "top": "odtu_slice_tb",
    "files": [
      "tb/models/fakeregfile_128x64.sv",
      "tb/models/fakeregfile_64x64.sv",
      "tb/odtu_model.sv",
      "tb/odtu_slice_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/jc_vectors.memh",
      "tests/cases/jc_layout.memh"
    ],
    "seconds": 55,
    "plusargs": [
      "+test=workload",
      "+test=burst,gmp_op",
      "+test=wide77,all_channels,msi_pairs",
      "+test=wide100,loop",
      "+test=single,jc_layout",
      "+test=config,empty_channel,channels",
      "+test=squelch,fill_limit",
      "+test=align,empty_slots",
      "+test=core_reset,reset_values,status_reset",
      "+test=ring_reset,ring_reset_short,pairs",
      "+test=reset_race,reset_phase,reset_toggle,summary,answer_reset",
      "+test=full_rate,density_step"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/odtu_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/Makefile.flow",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_slot_words_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
