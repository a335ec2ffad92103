{
  "top": "borkum_rtx",
  "files": [
    "rtl/rtx_clock_mux.sv",
    "rtl/rtx_reset_sync.sv",
    "rtl/rtx_sync.sv",
    "rtl/rtx_clock_gate.sv",
    "rtl/rtx_sram_256x128.sv",
    "rtl/rtx_sram_256x64.sv",
    "rtl/rtx_regfile_64x64.sv",
    "rtl/rtx_link_reset_hif.sv",
    "rtl/rtx_link_reset_core.sv",
    "rtl/rtx_ingress_fifo.sv",
    "rtl/rtx_slot_alloc.sv",
    "rtl/rtx_store.sv",
    "rtl/rtx_fresh_queue.sv",
    "rtl/rtx_read_recount.sv",
    "rtl/rtx_rotator.sv",
    "rtl/rtx_flit_accum.sv",
    "rtl/rtx_packer.sv",
    "rtl/rtx_crc.sv",
    "rtl/rtx_egress.sv",
    "rtl/rtx_ack_table.sv",
    "rtl/rtx_ack_unit.sv",
    "rtl/rtx_timeout.sv",
    "rtl/rtx_retx_sched.sv",
    "rtl/rtx_completion.sv",
    "rtl/rtx_manifest.sv",
    "rtl/rtx_cpl_fifo.sv",
    "rtl/rtx_ring_node.sv",
    "rtl/rtx_csr.sv",
    "rtl/borkum_rtx.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_hif",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_ring",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_hif_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "borkum_rtx_tb",
    "files": [
      "tb/rtx_tb_pkg.sv",
      "tb/rtx_tb_acker.sv",
      "tb/rtx_tb_control.sv",
      "tb/rtx_tb_loss.sv",
      "tb/rtx_tb_receiver.sv",
      "tb/rtx_tb_resets.sv",
      "tb/rtx_tb_ring.sv",
      "tb/rtx_tb_scoreboard.sv",
      "tb/rtx_tb_sink.sv",
      "tb/rtx_tb_source.sv",
      "tb/rtx_tb_traffic.sv",
      "tb/borkum_rtx_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=mixed +seed=2",
      "+test=latency +seed=3",
      "+test=cplstall +seed=4",
      "+test=loss +seed=5",
      "+test=window +seed=6",
      "+test=resets +seed=7",
      "+test=ring +seed=8",
      "+test=store +seed=9",
      "+test=scan +seed=10",
      "+test=short_packets +seed=11"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/rtx_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.mk",
    "sdc": [
      "constraints/borkum_rtx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_ingress_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
