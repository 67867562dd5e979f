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
  "clocks": [{"port": "clk", "period_ns": 0.851, "target_ns": 0.851}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/specification.rst",
  "model": null,
  "macros": ["fakeram_256x128", "fakeram7_64x21"],
  "platform": "asap7",
  "flow": {"config": "flow/shared_icache/config.mk", "sdc": ["constraints/shared_icache_func.sdc"]},
  "goal": {"figure": "area", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
