# ============================================================================
# checker_tile_func.sdc : checker partition, functional mode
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
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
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
# Record writes (clk)
# ----------------------------------------------------------------------------

set record_inputs [get_ports {rec_data[*] rec_index[*] rec_body_we[*] rec_head_we[*] rec_tail_we[*]}]
set_input_delay  {*}$core -max $budget $record_inputs
set_input_delay  {*}$core -min 0.0     $record_inputs

# ----------------------------------------------------------------------------
# Segment control and status (clk)
# ----------------------------------------------------------------------------

set segment_inputs  [get_ports {seg_start[*] seg_tag[*] seg_abort[*]}]
set segment_outputs [get_ports {seg_done[*] seg_fail[*] seg_cause[*] seg_tag_out[*]
                                seg_cycles[*] seg_retired[*]}]
set_input_delay  {*}$core -max $budget $segment_inputs
set_input_delay  {*}$core -min 0.0     $segment_inputs
set_output_delay {*}$core -max $budget $segment_outputs
set_output_delay {*}$core -min 0.0     $segment_outputs

# ----------------------------------------------------------------------------
# Configuration (clk)
# ----------------------------------------------------------------------------

set config_inputs [get_ports {cfg_watchdog[*] cfg_l0_invalidate}]
set_input_delay  {*}$core -max $budget $config_inputs
set_input_delay  {*}$core -min 0.0     $config_inputs

# ----------------------------------------------------------------------------
# Instruction fills (clk)
# ----------------------------------------------------------------------------

set fill_inputs  [get_ports {fill_rsp_valid fill_rsp_data[*] fill_rsp_last}]
set fill_outputs [get_ports {fill_req_valid fill_req_addr[*]}]
set_input_delay  {*}$core -max $budget $fill_inputs
set_input_delay  {*}$core -min 0.0     $fill_inputs
set_output_delay {*}$core -max $budget $fill_outputs
set_output_delay {*}$core -min 0.0     $fill_outputs

# ----------------------------------------------------------------------------
# Scan (clk)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max $budget [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0     [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0     [get_ports {scan_out[*]}]
