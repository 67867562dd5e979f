{
  "top": "checker_tile",
  "files": [
    "rtl/common/chk_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/tile/branch_target_buffer.sv",
    "rtl/tile/checker_alu.sv",
    "rtl/tile/checker_decoder.sv",
    "rtl/tile/checker_divider.sv",
    "rtl/tile/checker_multiplier.sv",
    "rtl/tile/checker_regfile.sv",
    "rtl/tile/checker_watchdog.sv",
    "rtl/tile/checker_core.sv",
    "rtl/tile/log_reader.sv",
    "rtl/tile/log_writer.sv",
    "rtl/tile/l0_icache.sv",
    "rtl/tile/checker_slice.sv",
    "rtl/tile/tile_fill_arbiter.sv",
    "rtl/tile/checker_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.851,
      "target_ns": 0.851
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/checker_tile/config.mk",
    "sdc": [
      "constraints/checker_tile_func.sdc"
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
