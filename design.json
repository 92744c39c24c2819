{
  "top": "nvmc",
  "files": [
    "rtl/nvmc_pkg.sv",
    "rtl/nvmc_sync.sv",
    "rtl/nvmc_reset_sync.sv",
    "rtl/nvmc_clock_mux.sv",
    "rtl/nvmc_clock_gate.sv",
    "rtl/nvmc_sram.sv",
    "rtl/nvmc_mbist_collar.sv",
    "rtl/nvmc_mbist_ctrl.sv",
    "rtl/nvmc_tap.sv",
    "rtl/nvmc_test_engine.sv",
    "rtl/nvmc_regfile.sv",
    "rtl/nvmc_bch_encoder.sv",
    "rtl/nvmc_bch_decoder.sv",
    "rtl/nvmc_bank_port.sv",
    "rtl/nvmc_write_engine.sv",
    "rtl/nvmc_read_path.sv",
    "rtl/nvmc_page_buffer.sv",
    "rtl/nvmc_axi_slave.sv",
    "rtl/nvmc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.695, "target_ns": 8.695},
    {"port": "lite_clk", "period_ns": 17.39, "target_ns": 17.39},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "lite_rst_n", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "nvmc_tb",
    "files": [
      "tb/nvmc_tb_pkg.sv",
      "views/bank/nvmc_rram_bank.sv",
      "tb/nvmc_axi_bus.sv",
      "tb/nvmc_axil_bus.sv",
      "tb/nvmc_tap_bus.sv",
      "tb/nvmc_tb.sv"
    ],
    "inc": [],
    "defines": ["FUNCTIONAL"],
    "timescale": "1ns/1ps",
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=program",
      "+test=latency_ecc",
      "+test=retry",
      "+test=inflight",
      "+test=ownership",
      "+test=crossing",
      "+test=reset_core",
      "+test=reset_lite",
      "+test=tap",
      "+test=regs",
      "+test=tap_handshake"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/nvmc_bch.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/nvmc_func.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
