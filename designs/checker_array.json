{
  "top": "checker_array",
  "files": [
    "rtl/common/chk_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_256x32.sv",
    "rtl/common/sram_64x21.sv",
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
    "rtl/tile/checker_tile.sv",
    "rtl/icache/icache_plru.sv",
    "rtl/icache/icache_bank.sv",
    "rtl/icache/axi_read_master.sv",
    "rtl/icache/shared_icache.sv",
    "rtl/top/lite_clocking.sv",
    "rtl/top/reset_sequencer.sv",
    "rtl/top/lowest_free.sv",
    "rtl/top/dispatcher.sv",
    "rtl/top/retire_unit.sv",
    "rtl/top/record_channel.sv",
    "rtl/top/status_channel.sv",
    "rtl/top/invalidate_sequencer.sv",
    "rtl/top/fill_fabric.sv",
    "rtl/top/axi_register_slice.sv",
    "rtl/top/lite_regs.sv",
    "rtl/top/checker_array.sv"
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
    "sync": false
  },
  "bench": {
    "top": "checker_array_tb",
    "files": [
      "tb/l2_read_slave.sv",
      "tb/retire_monitor.sv",
      "tb/port_monitor.sv",
      "tb/checker_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=mismatch",
      "+test=timeout",
      "+test=younger",
      "+test=last_free",
      "+test=core_reset",
      "+test=lite_reset",
      "+test=lite_cause",
      "+test=caches",
      "+test=rollback_positions",
      "+test=random",
      "+test=cache_ways"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/reference/array_model.py",
  "macros": [
    "checker_tile",
    "shared_icache",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/checker_array/config.mk",
    "sdc": [
      "constraints/checker_array_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "more_resets": [
    {
      "port": "lite_rst_n",
      "active": "low",
      "sync": false
    }
  ]
}
