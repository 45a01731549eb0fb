{
  "top": "astragal_jrx",
  "files": [
    "rtl/jrx_pkg.sv",
    "rtl/jrx_ahb_regs.sv",
    "rtl/jrx_capture.sv",
    "rtl/jrx_cfg_cdc.sv",
    "rtl/jrx_clock_gate.sv",
    "rtl/jrx_crc12.sv",
    "rtl/jrx_dec8b10b.sv",
    "rtl/jrx_descrambler.sv",
    "rtl/jrx_ebuf.sv",
    "rtl/jrx_gearbox.sv",
    "rtl/jrx_handshake.sv",
    "rtl/jrx_lane_66b.sv",
    "rtl/jrx_lane_8b10b.sv",
    "rtl/jrx_lane_dp.sv",
    "rtl/jrx_lane_rx.sv",
    "rtl/jrx_ram_2clk_64x64.sv",
    "rtl/jrx_ram_sp_256x64.sv",
    "rtl/jrx_release.sv",
    "rtl/jrx_reset_peer.sv",
    "rtl/jrx_rst_sync.sv",
    "rtl/jrx_status_cdc.sv",
    "rtl/jrx_status_map.sv",
    "rtl/jrx_stream_out.sv",
    "rtl/jrx_sync.sv",
    "rtl/jrx_toggle_sync.sv",
    "rtl/jrx_trigger.sv",
    "rtl/jrx_xbar.sv",
    "rtl/astragal_jrx.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.909, "target_ns": 0.909},
    {"port": "rx_clk0",  "period_ns": 1.818, "target_ns": 1.818},
    {"port": "rx_clk1",  "period_ns": 1.818, "target_ns": 1.818},
    {"port": "rx_clk2",  "period_ns": 1.818, "target_ns": 1.818},
    {"port": "rx_clk3",  "period_ns": 1.818, "target_ns": 1.818},
    {"port": "hclk",     "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rx_rst0_n", "active": "low", "sync": false},
    {"port": "rx_rst1_n", "active": "low", "sync": false},
    {"port": "rx_rst2_n", "active": "low", "sync": false},
    {"port": "rx_rst3_n", "active": "low", "sync": false},
    {"port": "hresetn",   "active": "low", "sync": true}
  ],
  "bench": {
    "top": "jrx_tb",
    "files": [
      "model/jrx_ref_pkg.sv",
      "tb/jrx_tx_pkg.sv",
      "tb/jrx_tb_pkg.sv",
      "tb/jrx_tb_if.sv",
      "tb/jrx_bench_pkg.sv",
      "tb/jrx_runs_pkg.sv",
      "tb/jrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1 +offset_ppm=-90909",
      "+test=f8b10b +seed=1",
      "+test=gearbox +seed=1",
      "+test=crc +seed=1",
      "+test=skew +seed=1",
      "+test=resets +seed=1",
      "+test=lane_stop +seed=1",
      "+test=lane_drift +seed=1",
      "+test=toggles +seed=1",
      "+test=ahb +seed=1",
      "+test=limits +seed=1",
      "+test=events +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/jrx_ref_pkg.sv",
  "macros": ["fakeregfile_64x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/astragal_jrx_func.sdc"]
  },
  "goal": {"figure": "placed_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
