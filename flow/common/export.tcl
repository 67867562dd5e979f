# ============================================================================
# export.tcl : placed DEF, netlist and slow-corner timing
# ============================================================================

set level    $::env(LEVEL)
set project  $::env(PROJECT_DIR)
set results  $project/build/$level/results/asap7/$level/base
set reports  $project/build/$level/reports/placed
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $reports

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_SS_nldm_*.lib*] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view $::env(SLOW_VIEWS) {
    read_liberty $view
}
read_db $results/$::env(STAGE).odb
read_sdc $project/constraints/${level}_func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

write_def     $project/build/$level/${level}_placed.def
write_verilog $project/build/$level/${level}_placed.v

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
    -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/electrical.rpt
report_worst_slack -max > $reports/summary.rpt
report_worst_slack -min >> $reports/summary.rpt
report_tns >> $reports/summary.rpt
report_design_area >> $reports/summary.rpt
puts [exec cat $reports/summary.rpt]
