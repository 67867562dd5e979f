# ============================================================================
# checker_array.toml : sign-off of the checker array top level
# ============================================================================

include = ["signoff/checker_array.limits.toml", "signoff/checker_array.power.toml"]
design  = "designs/checker_array.json"

[files]
synth = "build/checker_array/synth/netlist.v"
def   = "build/checker_array/checker_array_final.def"
gds   = "build/checker_array/results/asap7/checker_array/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/checker_array_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/checker_array_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets beyond the specification's
# ----------------------------------------------------------------------------

# The scan pins carry no data in the functional mode; a tenth of the period
# leaves the rest to the chain ends inside the partitions.
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.085]
output_ns = [0.0, 0.085]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# The tester strobes every port at mid-period while the chains shift.
[[timing.port]]
name      = ["log_*", "retire_*", "axi_*", "lite_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["clk", "rst_n"]
driver    = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Partitions and their SRAMs
# ----------------------------------------------------------------------------

[[macro]]
name = "checker_tile"
lef  = "build/checker_tile/views/checker_tile.lef"
gds  = "build/checker_tile/results/asap7/checker_tile/base/6_final.gds"
lib  = { slow = "build/checker_tile/views/checker_tile_slow.lib", typical = "build/checker_tile/views/checker_tile_typical.lib", fast = "build/checker_tile/views/checker_tile_fast.lib" }

[[macro]]
name = "shared_icache"
lef  = "build/shared_icache/views/shared_icache.lef"
gds  = "build/shared_icache/results/asap7/shared_icache/base/6_final.gds"
lib  = { slow = "build/shared_icache/views/shared_icache_slow.lib", typical = "build/shared_icache/views/shared_icache_typical.lib", fast = "build/shared_icache/views/shared_icache_fast.lib" }

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x21"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, each into two-flop synchronizers on clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "lite_rst_n"]
modes  = ["shift"]
reason = "the synchronizers are no scan flops, so shift leaves the reset paths as they are"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"
