{
  "top": "jurmala_shp",
  "files": [
    "rtl/shp_sync_bit.sv",
    "rtl/shp_reset_sync.sv",
    "rtl/shp_reset_crossing.sv",
    "rtl/shp_clock_gate.sv",
    "rtl/shp_bank_ram.sv",
    "rtl/shp_link_ram.sv",
    "rtl/shp_queue_ram.sv",
    "rtl/shp_ingress_ram.sv",
    "rtl/shp_ingress.sv",
    "rtl/shp_cell_writer.sv",
    "rtl/shp_free_map.sv",
    "rtl/shp_bank_array.sv",
    "rtl/shp_egress.sv",
    "rtl/shp_link_store.sv",
    "rtl/shp_queue_manager.sv",
    "rtl/shp_refill.sv",
    "rtl/shp_prefetch.sv",
    "rtl/shp_credit.sv",
    "rtl/shp_csr_port.sv",
    "rtl/shp_csr.sv",
    "rtl/jurmala_shp.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.2214,
      "target_ns": 1.2214
    },
    {
      "port": "pkt_clk",
      "period_ns": 1.1111,
      "target_ns": 1.1111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "pkt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "jurmala_shp_tb",
    "files": [
      "tb/shp_tb_pkg.sv",
      "tb/shp_ref_model.sv",
      "tb/jurmala_shp_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=single",
      "+test=frames",
      "+test=ingress",
      "+test=resync",
      "+test=resets",
      "+test=model",
      "+test=single +seed=5",
      "+test=return_fifo",
      "+test=take_wait",
      "+test=quanta",
      "+test=turn_end"
    ]
  },
  "spec": "doc/plan.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_egress_words_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
