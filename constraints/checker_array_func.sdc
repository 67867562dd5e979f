# ============================================================================
# checker_array_func.sdc : top level, functional mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Core clock
# ----------------------------------------------------------------------------

set period 851.0
create_clock -name clk -period $period [get_ports clk]

# ----------------------------------------------------------------------------
# Lite clock
# ----------------------------------------------------------------------------

# Generated clock on an inner pin: the lite clock gate passes every second
# high phase of clk, so lite_clk rises on clk edges 1 and 5 and falls on 2.
# It sits on the gate output, not on the divider flop, because the divider
# only drives the gate's enable.
create_generated_clock -name lite_clk -source [get_ports clk] -master_clock clk \
    -edges {1 2 5} [get_pins u_lite_clocking.u_gate.u_icg/GCLK]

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

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports clk]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]
set_load 5.0 [all_outputs]
set_max_transition 320.0 [current_design]

set core [at_mean_arrival clk]
set lite [at_mean_arrival lite_clk]

# ----------------------------------------------------------------------------
# Log link (west, clk)
# ----------------------------------------------------------------------------

set link_inputs [get_ports {log_valid log_data[*]}]
set_input_delay  {*}$core -max 553.0 $link_inputs
set_input_delay  {*}$core -min 0.0   $link_inputs
set_output_delay {*}$core -max 553.0 [get_ports log_ready]
set_output_delay {*}$core -min 0.0   [get_ports log_ready]

# ----------------------------------------------------------------------------
# Lite clock phase (west, clk)
# ----------------------------------------------------------------------------

# The divider phase comes from the chip's clock controller beside clk, so
# it takes the west edge's clk input budget.
set_input_delay  {*}$core -max 553.0 [get_ports lite_phase]
set_input_delay  {*}$core -min 0.0   [get_ports lite_phase]

# ----------------------------------------------------------------------------
# Retire (west, clk)
# ----------------------------------------------------------------------------

set retire_outputs [get_ports {retire_commit retire_rollback retire_segment[*]}]
set_output_delay {*}$core -max 400.0 $retire_outputs
set_output_delay {*}$core -min 0.0   $retire_outputs

# ----------------------------------------------------------------------------
# AXI4 read master (north, clk)
# ----------------------------------------------------------------------------

set axi_inputs  [get_ports {axi_arready axi_rvalid axi_rdata[*] axi_rresp[*] axi_rlast axi_rid}]
set axi_outputs [get_ports {axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*] axi_arburst[*] axi_arid axi_rready}]
set_input_delay  {*}$core -max 425.0 $axi_inputs
set_input_delay  {*}$core -min 0.0   $axi_inputs
set_output_delay {*}$core -max 425.0 $axi_outputs
set_output_delay {*}$core -min 0.0   $axi_outputs

# ----------------------------------------------------------------------------
# AXI4-Lite slave (south, lite_clk)
# ----------------------------------------------------------------------------

set lite_inputs [get_ports {lite_awvalid lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*]
                            lite_bready lite_arvalid lite_araddr[*] lite_rready}]
set lite_outputs [get_ports {lite_awready lite_wready lite_bvalid lite_bresp[*]
                             lite_arready lite_rvalid lite_rdata[*] lite_rresp[*]}]
set_input_delay  {*}$lite -max 680.0 $lite_inputs
set_input_delay  {*}$lite -min 0.0   $lite_inputs
set_output_delay {*}$lite -max 680.0 $lite_outputs
set_output_delay {*}$lite -min 0.0   $lite_outputs

# ----------------------------------------------------------------------------
# Resets (west and south, asynchronous)
# ----------------------------------------------------------------------------

# Both resets are asynchronous pins that reach only two-flop synchronizers.
# The maximum delay keeps each pin-to-synchronizer wire within one period,
# and the hold check is cut because the synchronizer absorbs any arrival.
set reset_inputs [get_ports {rst_n lite_rst_n}]
set_max_delay -ignore_clock_latency $period -from $reset_inputs
set_false_path -hold -from $reset_inputs

# ----------------------------------------------------------------------------
# Scan (south, clk)
# ----------------------------------------------------------------------------

# The chains pass straight through the top into the partitions, whose own
# scan pins take half the period. The top's scan pins carry no data in this
# mode, so they get a tenth of the period and leave the rest to the chain
# ends inside the partitions.
set_input_delay  {*}$core -max 85.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0  [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 85.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0  [get_ports {scan_out[*]}]
