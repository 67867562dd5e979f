# ============================================================================
# checker_tile_shift.sdc : checker partition, scan shift mode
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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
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
set data_inputs [get_ports {rst_n rec_data[*] rec_index[*] rec_body_we[*] rec_head_we[*]
                            rec_tail_we[*] seg_start[*] seg_tag[*] seg_abort[*]
                            cfg_watchdog[*] cfg_l0_invalidate fill_rsp_valid
                            fill_rsp_data[*] fill_rsp_last}]
set data_outputs [get_ports {seg_done[*] seg_fail[*] seg_cause[*] seg_tag_out[*]
                             seg_cycles[*] seg_retired[*] fill_req_valid fill_req_addr[*]}]
set_input_delay  {*}$core -max 5000.0 $data_inputs
set_input_delay  {*}$core -min 0.0    $data_inputs
set_output_delay {*}$core -max 5000.0 $data_outputs
set_output_delay {*}$core -min 0.0    $data_outputs
