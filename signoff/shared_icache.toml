# ============================================================================
# shared_icache.toml : sign-off of the shared cache partition
# ============================================================================

include = "signoff/shared_icache.limits.toml"
design  = "designs/shared_icache.json"

[files]
synth = "build/shared_icache/synth/netlist.v"
def   = "build/shared_icache/shared_icache_final.def"
gds   = "build/shared_icache/results/asap7/shared_icache/base/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/shared_icache_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shared_icache_shift.sdc"]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Half the period on each side of a registered boundary.
[[timing.port]]
name      = ["rst_n", "fill_*", "cfg_*", "axi_*", "scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.4255]
output_ns = [0.0, 0.4255]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# The tester strobes every port at mid-period while the chains shift.
[[timing.port]]
name      = ["rst_n", "fill_*", "cfg_*", "axi_*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["clk"]
driver    = "BUFx2_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_64x21"

# The bench simulates the whole array, so the other partition's SRAM needs
# its entry too.
[[macro]]
name = "fakeram7_256x32"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_arlen", "axi_arsize", "axi_arburst"]
reason = "every burst reads one 64-byte line as four 16-byte INCR beats, so the address's low six bits, ARLEN, ARSIZE and ARBURST are fixed by the interface specification"

[[allow]]
what   = "unread_input"
names  = ["axi_rresp"]
reason = "instruction fetch has no error path: the interface specification ignores RRESP"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are added in layout; the RTL ties scan_out low"
