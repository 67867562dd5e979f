# ============================================================================
# checker_array_revb.toml : sign-off of the top level, revision B
# ============================================================================

# The frozen table's exceptions are the spares that the ECO renamed, as
# its layout step records them (make eco-layout).
include = ["signoff/checker_array.limits.toml", "signoff/checker_array.power.toml",
           "build/revision_b/checker_array/frozen_except.toml"]
design  = "designs/checker_array_revb.json"

# The equivalence check compares the ECO's netlist with the patched RTL's
# own synthesis (make eco-synth), and the layout is the ECO's (make
# eco-layout).
[files]
synth = "build/revision_b/synth/netlist.v"
def   = "build/revision_b/checker_array/checker_array_final.def"
gds   = "build/revision_b/checker_array/6_final.gds"

# ----------------------------------------------------------------------------
# Frozen base
# ----------------------------------------------------------------------------

# Revision B rewires spare cells of revision A's routed top and routes from
# M2 up, with vias into the cell pins on M1. The check would count each new
# V1 via as a change of M1, so M1 is left to the XOR below V1 (make
# eco-xor), which finds its shapes unchanged.
[frozen]
start  = "build/checker_array/checker_array_final.def"
keep   = ["placement", "base_layers", "pins", "outline", "clock_tree"]
reason = "metal-only respin: every layer below V1 is frozen, and the spare flop that becomes the status bit is renamed to its RTL register in place"

# ----------------------------------------------------------------------------
# Targets of the respin
# ----------------------------------------------------------------------------

# The status flop's new name counts as one cell removed and one added.
[[goal]]
figure = "cells_added"
max = 1

[[goal]]
figure = "cells_removed"
max = 1

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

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

# Revision B leaves both partitions as revision A signed them off.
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

# The cache drives the fixed AXI4 fields and the low address bits as
# constants, so its timing view has no arc for them and they look
# asynchronous at the top's register slice.
[[crossing]]
scheme = "static"
from   = ["u_icache.axi_araddr", "u_icache.axi_arburst", "u_icache.axi_arlen", "u_icache.axi_arsize"]
to     = ["u_ar_slice.out_data", "u_ar_slice.spare_data"]
reason = "constant AXI4 read fields of the cache (interface specification, section 2.4)"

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
# Fixed and unused AXI4-Lite bits
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["lite_bresp", "lite_rresp"]
reason = "every AXI4-Lite access completes with OKAY (interface specification, section 2.5)"

[[allow]]
what   = "unread_input"
names  = ["lite_araddr[0]", "lite_araddr[1]", "lite_awaddr[0]", "lite_awaddr[1]", "lite_wstrb",
          "lite_wdata[16]", "lite_wdata[17]", "lite_wdata[18]", "lite_wdata[19]", "lite_wdata[20]", "lite_wdata[21]", "lite_wdata[22]", "lite_wdata[23]", "lite_wdata[24]", "lite_wdata[25]", "lite_wdata[26]", "lite_wdata[27]", "lite_wdata[28]", "lite_wdata[29]", "lite_wdata[30]", "lite_wdata[31]"]
reason = "address bits 1:0 and the write strobes are ignored (interface specification, section 2.5), and no writable register field lies above bit 15 (section 8)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"
