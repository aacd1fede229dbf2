{
  "top": "bfc_top",
  "files": [
    "rtl/bfc_pkg.sv",
    "rtl/bfc_bank.sv",
    "rtl/bfc_bank_compare.sv",
    "rtl/bfc_bank_match_update.sv",
    "rtl/bfc_bank_merge.sv",
    "rtl/bfc_bank_valid.sv",
    "rtl/bfc_bank_way.sv",
    "rtl/bfc_bank_write_buffer.sv",
    "rtl/bfc_clock_gate.sv",
    "rtl/bfc_config.sv",
    "rtl/bfc_core_settings.sv",
    "rtl/bfc_counters.sv",
    "rtl/bfc_export_port.sv",
    "rtl/bfc_hash.sv",
    "rtl/bfc_pipe_register.sv",
    "rtl/bfc_request_xbar.sv",
    "rtl/bfc_resolver.sv",
    "rtl/bfc_resolver_export_fifo.sv",
    "rtl/bfc_resolver_flush.sv",
    "rtl/bfc_resolver_transit.sv",
    "rtl/bfc_response_xbar.sv",
    "rtl/bfc_result_out.sv",
    "rtl/bfc_ring_node.sv",
    "rtl/bfc_ring_regs.sv",
    "rtl/bfc_sram_256x128.sv",
    "rtl/bfc_sync.sv",
    "rtl/bfc_toggle_handshake.sv",
    "rtl/bfc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6897,
      "target_ns": 0.6897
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
    "top": "bfc_tb",
    "files": [
      "model/bfc_model.sv",
      "tb/bfc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=flows +seed=1",
      "+test=walks +seed=1",
      "+test=limits +seed=1",
      "+test=backpressure +seed=1",
      "+test=flush +seed=1",
      "+test=ring +seed=1",
      "+test=resets +seed=1",
      "+test=review +seed=1",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bfc_model.sv",
  "macros": [
    "fakeram_256x128",
    "bfc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bfc_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}