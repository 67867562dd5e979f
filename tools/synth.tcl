# ============================================================================
# synth.tcl : gatesyn script for one level of the array
# ============================================================================
# Run as: gatesyn tools/synth.tcl, with the environment set by tools/tools.mk.

set top        $::env(SYNTH_TOP)
set out_dir    $::env(SYNTH_OUT)
set lib_dir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lef_dir    $::env(FLOW_HOME)/platforms/asap7/lef

file mkdir $out_dir/reports
set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells at SS in three thresholds, then the SRAMs. The first file
# sets the time unit (ps); the SRAM views are in ns and must come last.
foreach vt {LVT RVT SLVT} {
    read_liberty [glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
}
foreach macro $::env(SYNTH_MACROS) {
    read_liberty $lib_dir/$macro.lib
}

read_lef -tech $lef_dir/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(SYNTH_MACROS) {
    read_lef $lef_dir/$macro.lef
}

# Cells the layout must not see: the platform's congested small cells, scan
# flops and clock gates (both placed on purpose), and the Q-output flop
# that has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

# Keep every register of the RTL under its name and polarity, so that the
# netlist pairs register by register with the RTL in the equivalence and
# RTL checks of sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_FILES)
link_design $top

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Every clock gate stays, also one whose enable looks constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*" *]
if {[llength $gates]} {
    set_dont_touch $gates
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

write_netlist -flat $out_dir/$top.v
write_register_record -flat $out_dir/$top.registers.tsv

report_results                   > $out_dir/reports/results.txt
report_cell_usage -flat          > $out_dir/reports/cells.txt
report_design_area               > $out_dir/reports/area.txt
report_checks -path_count 20     > $out_dir/reports/paths.txt
report_check_types -violators    > $out_dir/reports/electrical.txt
report_memories                  > $out_dir/reports/memories.txt
