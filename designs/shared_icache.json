{
  "top": "shared_icache",
  "files": [
    "rtl/common/chk_pkg.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/sram_256x128.sv",
    "rtl/common/sram_64x21.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/icache/icache_plru.sv",
    "rtl/icache/icache_bank.sv",
    "rtl/icache/axi_read_master.sv",
    "rtl/icache/shared_icache.sv"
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
  "bench": {
    "top": "checker_array_tb",
    "files": [
      "rtl/common/sram_256x32.sv",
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
      "rtl/top/checker_array.sv",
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
    ],
    "instance": "dut.u_icache"
  },
  "spec": "doc/specification.rst",
  "model": null,
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/shared_icache/config.mk",
    "sdc": [
      "constraints/shared_icache_func.sdc"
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
