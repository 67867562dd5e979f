# ============================================================================
# shared_icache_shift.sdc : shared cache partition, scan shift mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------------

set period 10000.0
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 25.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Case analysis: every chain shifts.
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_max_transition 320.0 [current_design]

set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 5000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0    [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The top drives and samples every other port from its own shifting flops.
set data_inputs [get_ports {rst_n fill_req_valid[*] fill_req_addr[*] fill_req_id[*]
                            cfg_invalidate axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]
                            axi_rlast axi_rid}]
set data_outputs [get_ports {fill_rsp_valid[*] fill_rsp_data[*] fill_rsp_last[*] fill_rsp_id[*]
                             cfg_inval_busy axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*]
                             axi_arburst[*] axi_arid axi_rready}]
set_input_delay  {*}$core -max 5000.0 $data_inputs
set_input_delay  {*}$core -min 0.0    $data_inputs
set_output_delay {*}$core -max 5000.0 $data_outputs
set_output_delay {*}$core -min 0.0    $data_outputs
