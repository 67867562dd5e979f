{
  "top": "checker_array",
  "files": [
    "build/revision_b/rtl/common/chk_pkg.sv",
    "build/revision_b/rtl/common/clock_gate.sv",
    "build/revision_b/rtl/common/sram_256x128.sv",
    "build/revision_b/rtl/common/sram_256x32.sv",
    "build/revision_b/rtl/common/sram_64x21.sv",
    "build/revision_b/rtl/common/sync_2ff.sv",
    "build/revision_b/rtl/tile/branch_target_buffer.sv",
    "build/revision_b/rtl/tile/checker_alu.sv",
    "build/revision_b/rtl/tile/checker_decoder.sv",
    "build/revision_b/rtl/tile/checker_divider.sv",
    "build/revision_b/rtl/tile/checker_multiplier.sv",
    "build/revision_b/rtl/tile/checker_regfile.sv",
    "build/revision_b/rtl/tile/checker_watchdog.sv",
    "build/revision_b/rtl/tile/checker_core.sv",
    "build/revision_b/rtl/tile/log_reader.sv",
    "build/revision_b/rtl/tile/log_writer.sv",
    "build/revision_b/rtl/tile/l0_icache.sv",
    "build/revision_b/rtl/tile/checker_slice.sv",
    "build/revision_b/rtl/tile/tile_fill_arbiter.sv",
    "build/revision_b/rtl/tile/checker_tile.sv",
    "build/revision_b/rtl/icache/icache_plru.sv",
    "build/revision_b/rtl/icache/icache_bank.sv",
    "build/revision_b/rtl/icache/axi_read_master.sv",
    "build/revision_b/rtl/icache/shared_icache.sv",
    "build/revision_b/rtl/top/lite_clocking.sv",
    "build/revision_b/rtl/top/reset_sequencer.sv",
    "build/revision_b/rtl/top/lowest_free.sv",
    "build/revision_b/rtl/top/dispatcher.sv",
    "build/revision_b/rtl/top/retire_unit.sv",
    "build/revision_b/rtl/top/record_channel.sv",
    "build/revision_b/rtl/top/status_channel.sv",
    "build/revision_b/rtl/top/invalidate_sequencer.sv",
    "build/revision_b/rtl/top/fill_fabric.sv",
    "build/revision_b/rtl/top/axi_register_slice.sv",
    "build/revision_b/rtl/top/lite_regs.sv",
    "build/revision_b/rtl/top/checker_array.sv"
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
      "build/revision_b/tb/l2_read_slave.sv",
      "build/revision_b/tb/retire_monitor.sv",
      "build/revision_b/tb/port_monitor.sv",
      "build/revision_b/tb/checker_array_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/revision_b/tests/cases"
    ],
    "seconds": 2,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +cases=build/revision_b/tests/cases",
      "+test=mismatch +cases=build/revision_b/tests/cases",
      "+test=revb_timeout +cases=build/revision_b/tests/cases",
      "+test=younger +cases=build/revision_b/tests/cases",
      "+test=last_free +cases=build/revision_b/tests/cases",
      "+test=core_reset +cases=build/revision_b/tests/cases",
      "+test=lite_reset +cases=build/revision_b/tests/cases",
      "+test=lite_cause +cases=build/revision_b/tests/cases",
      "+test=caches +cases=build/revision_b/tests/cases",
      "+test=rollback_positions +cases=build/revision_b/tests/cases",
      "+test=random +cases=build/revision_b/tests/cases",
      "+test=cache_ways +cases=build/revision_b/tests/cases"
    ]
  },
  "spec": "build/revision_b/doc/specification.rst",
  "model": "build/revision_b/model/reference/array_model.py",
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
