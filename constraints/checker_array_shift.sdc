# ============================================================================
# checker_array_shift.sdc : top level, scan shift mode
# ============================================================================
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Tester clock
# ----------------------------------------------------------------------------

set period 10000.0
create_clock -name clk -period $period [get_ports clk]

# Generated clock on an inner pin: scan_en holds the lite clock gate open,
# so the lite registers shift on every clk edge like the rest.
create_generated_clock -name lite_clk -source [get_ports clk] -master_clock clk \
    -divide_by 1 [get_pins u_lite_clocking.u_gate.u_icg/GCLK]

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

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_max_transition 320.0 [current_design]

set core [at_mean_arrival clk]

# ----------------------------------------------------------------------------
# Scan chains (south)
# ----------------------------------------------------------------------------

set_input_delay  {*}$core -max 5000.0 [get_ports {scan_in[*]}]
set_input_delay  {*}$core -min 0.0    [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 5000.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0    [get_ports {scan_out[*]}]

# ----------------------------------------------------------------------------
# Functional ports
# ----------------------------------------------------------------------------

# The tester drives and strobes every other pin at mid-period.
set data_inputs [get_ports {log_valid log_data[*] axi_arready axi_rvalid axi_rdata[*]
                            axi_rresp[*] axi_rlast axi_rid lite_phase lite_awvalid
                            lite_awaddr[*] lite_wvalid lite_wdata[*] lite_wstrb[*]
                            lite_bready lite_arvalid lite_araddr[*] lite_rready}]
set data_outputs [get_ports {log_ready retire_commit retire_rollback retire_segment[*]
                             axi_arvalid axi_araddr[*] axi_arlen[*] axi_arsize[*]
                             axi_arburst[*] axi_arid axi_rready lite_awready lite_wready
                             lite_bvalid lite_bresp[*] lite_arready lite_rvalid
                             lite_rdata[*] lite_rresp[*]}]
set_input_delay  {*}$core -max 5000.0 $data_inputs
set_input_delay  {*}$core -min 0.0    $data_inputs
set_output_delay {*}$core -max 5000.0 $data_outputs
set_output_delay {*}$core -min 0.0    $data_outputs

# ----------------------------------------------------------------------------
# Resets (asynchronous)
# ----------------------------------------------------------------------------

# Both resets reach only two-flop synchronizers, as in the functional mode:
# a one-period bound on the wire and no hold check.
set reset_inputs [get_ports {rst_n lite_rst_n}]
set_max_delay -ignore_clock_latency 851.0 -from $reset_inputs
set_false_path -hold -from $reset_inputs
