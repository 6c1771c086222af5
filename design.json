{
  "top": "srio_trunk",
  "files": [
    "rtl/trk_link_pkg.sv",
    "rtl/trk_axi_slave.sv",
    "rtl/trk_clock_gate.sv",
    "rtl/trk_csr.sv",
    "rtl/trk_distributor.sv",
    "rtl/trk_link_rx.sv",
    "rtl/trk_link_tx.sv",
    "rtl/trk_link.sv",
    "rtl/trk_buffer_manager.sv",
    "rtl/trk_descriptor_queues.sv",
    "rtl/trk_egress_reader.sv",
    "rtl/trk_line_assembler.sv",
    "rtl/trk_line_writer.sv",
    "rtl/trk_ram_2p_256x16.sv",
    "rtl/trk_ram_2p_256x32.sv",
    "rtl/trk_ram_2p_512x32.sv",
    "rtl/trk_release_loop.sv",
    "rtl/trk_resequencer.sv",
    "rtl/trk_restart.sv",
    "rtl/trk_ram_1p_512x64.sv",
    "rtl/trk_retry_store.sv",
    "rtl/trk_sync.sv",
    "rtl/srio_trunk.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8.474,
      "target_ns": 8.474
    },
    {
      "port": "axi_clk",
      "period_ns": 16.948,
      "target_ns": 16.948
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "srio_trunk_tb",
    "files": [
      "tb/trk_bench_pkg.sv",
      "tb/trk_ref_model.sv",
      "tb/trk_link_partner.sv",
      "tb/srio_trunk_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=link_errors +seed=2",
      "+test=direct_rx",
      "+test=fill",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=link_disable",
      "+test=latency",
      "+test=registers",
      "+test=fabric_pause",
      "+test=stall_gap"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/trk_ref_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x16_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/srio_trunk_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
