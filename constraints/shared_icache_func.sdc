# ============================================================================
# shared_icache_func.sdc : shared cache partition, functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period 851.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Case analysis: scan shift is off in this mode.
set_case_analysis 0 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM views are typical only, so their arcs and checks carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x21}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells
set_timing_derate -early 1.10 -cell_check $sram_cells
set_timing_derate -late  1.10 -cell_check $sram_cells

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5.0 [all_outputs]
set_max_transition 320.0 [current_design]

# Every port is a flop at the pin on both sides of the boundary, and the
# channel between them is at most 12 um. Each side gets half the period:
# the outside half covers the top's flop and channel wire, the inside half
# this partition's pin-to-flop wire, its setup or clock-to-output, and the
# uncertainty.
set budget [expr {$period / 2.0}]
set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Reset (clk)
# ----------------------------------------------------------------------------

# The top synchronizes the reset and registers it at its own pins.
set_input_delay  {*}$core -max $budget [get_ports rst_n]
set_input_delay  {*}$core -min 0.0     [get_ports rst_n]

# ----------------------------------------------------------------------------
# Fill requests and line beats (west, clk)
# ----------------------------------------------------------------------------

set fill_inputs  [get_ports {fill_req_valid[*] fill_req_addr[*] fill_req_id[*]}]
set fill_outputs [get_ports {fill_rsp_valid[*] fill_rsp_data[*] fill_rsp_last[*] fill_rsp_id[*]}]
set_input_delay  {*}$core -max $budget $fill_inputs
set_input_delay  {*}$core -min 0.0     $fill_inputs
set_output_delay {*}$core -max $budget $fill_outputs
set_output_delay {*}$core -min 0.0     $fill_outputs

# ----------------------------------------------------------------------------
# Invalidate (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max $budget [get_ports cfg_invalidate]
set_input_delay  {*}$core -min 0.0     [get_ports cfg_invalidate]
set_output_delay {*}$core -max $budget [get_ports cfg_inval_busy]
set_output_delay {*}$core -min 0.0     [get_ports cfg_inval_busy]

# ----------------------------------------------------------------------------
# AXI4 read master (north, clk)
# ----------------------------------------------------------------------------

# The top's register slices hold the AXI4 channels at the partition pins,
# so these ports take the partition budget, not the top-level one.
set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid axi_rready}]
set_input_delay  {*}$core -max $budget $axi_inputs
set_input_delay  {*}$core -min 0.0     $axi_inputs
set_output_delay {*}$core -max $budget $axi_outputs
set_output_delay {*}$core -min 0.0     $axi_outputs

# ----------------------------------------------------------------------------
# Scan (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0     [get_ports {scan_out[*]}]
