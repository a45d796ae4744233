{
  "top": "ruteng_ra",
  "files": [
    "rtl/ra_pkg.sv",
    "rtl/ra_sram_256x128.sv",
    "rtl/ra_sram_256x34.sv",
    "rtl/ra_sram_64x256.sv",
    "rtl/ra_regfile_64x64.sv",
    "rtl/ra_clock_gate.sv",
    "rtl/ra_sync.sv",
    "rtl/ra_reset_sync.sv",
    "rtl/ra_link_rx.sv",
    "rtl/ra_link_tx.sv",
    "rtl/ra_directory.sv",
    "rtl/ra_pending_table.sv",
    "rtl/ra_snoop.sv",
    "rtl/ra_data_array.sv",
    "rtl/ra_line_buffer.sv",
    "rtl/ra_model_port.sv",
    "rtl/ra_emu_bridge.sv",
    "rtl/ra_config.sv",
    "rtl/ruteng_ra.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 1.111, "target_ns": 1.111},
    {"port": "clk_emu", "period_ns": 4.0, "target_ns": 4.0},
    {"port": "clk_cfg", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_emu_n", "active": "low", "sync": false},
    {"port": "rst_cfg_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ruteng_ra_tb",
    "files": [
      "tb/ra_tb_pkg.sv",
      "tb/ra_tb_scoreboard.sv",
      "tb/ra_tb_host.sv",
      "tb/ra_tb_emulator.sv",
      "tb/ra_tb_config.sv",
      "tb/ruteng_ra_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=snoop_burst",
      "+test=store_race",
      "+test=refusal",
      "+test=snoop_races",
      "+test=notices",
      "+test=credits",
      "+test=config",
      "+test=reset_core",
      "+test=reset_emu",
      "+test=reset_cfg",
      "+test=starvation"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ruteng_ra_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x34", "fakeram7_64x256", "fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
