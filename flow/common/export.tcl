# ============================================================================
# export.tcl : stage DEF, netlist and timing at SS and FF
# ============================================================================

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set name     $::env(NAME)
set project  $::env(PROJECT_DIR)
set results  $project/build/$level/results/asap7/$level/base
set reports  $project/build/$level/reports/$name
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    foreach macro $::env(MACROS) {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
    foreach partition $::env(PARTITIONS) {
        read_liberty -corner $corner $project/build/$partition/views/${partition}_$corner.lib
    }
}
read_db $results/$stage.odb

# Behind the tree the port budgets count from the mean clock arrival.
if {![string match 3_* $stage]} {
    set ::clock_tree_built 1
}
read_sdc $project/constraints/${level}_func.sdc
source $platform/setRC.tcl
if {[string match 6_* $stage]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

write_def     $project/build/$level/${level}_$name.def
write_verilog $project/build/$level/${level}_$name.v

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -corner slow -group_path_count 5 > $reports/hold_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/hold_fast.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt

set summary [open $reports/summary.rpt w]
puts $summary [format "setup_wns_slow %9.2f" [worst_slack -max -corner slow]]
puts $summary [format "setup_tns_slow %9.2f" [total_negative_slack -max -corner slow]]
puts $summary [format "hold_wns_slow  %9.2f" [worst_slack -min -corner slow]]
puts $summary [format "hold_wns_fast  %9.2f" [worst_slack -min -corner fast]]
puts $summary [format "hold_tns_fast  %9.2f" [total_negative_slack -min -corner fast]]
close $summary
report_design_area >> $reports/summary.rpt
puts [exec cat $reports/summary.rpt]
