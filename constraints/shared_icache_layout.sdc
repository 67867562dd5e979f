# ============================================================================
# shared_icache_layout.sdc : layout constraints, scan enable left free
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

# The functional constraints, with the scan enable no longer held low, so
# that the flow buffers its net and repairs hold on the shift paths as
# well. The sign-off modes hold it by case analysis again.
source $::env(PROJECT_DIR)/constraints/shared_icache_func.sdc
unset_case_analysis [get_ports scan_en]
# The enable changes only between shift and capture, which sign-off's
# shift mode times at its own period. Here it gets the whole clk period,
# which is stricter than that and keeps the scan enable tree off the
# critical paths.
set_input_delay {*}$core -max 0.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
