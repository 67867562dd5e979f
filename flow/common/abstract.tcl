# ============================================================================
# abstract.tcl : partition LEF and one corner's timing view
# ============================================================================

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set project  $::env(PROJECT_DIR)
set results  $project/build/$level/results/asap7/$level/base
set views    $project/build/$level/views
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $views

# One corner a session: with two loaded, the fast view takes the slow
# clock-to-output and hides hold misses at the top.
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $results/$::env(STAGE).odb

# The timing model would count the ports' driving cells into every arc, and
# they name the slow library, so the view is written from a copy of the SDC
# without those lines.
set source [open $project/constraints/${level}_func.sdc]
set text [read $source]
close $source
set copy [open $views/${level}_view.sdc w]
puts $copy [regsub -line -all {^set_driving_cell .*$} $text {}]
close $copy

if {![string match 3_* $::env(STAGE)]} {
    set ::clock_tree_built 1
}
read_sdc $views/${level}_view.sdc
source $platform/setRC.tcl
if {[string match 6_* $::env(STAGE)]} {
    set_propagated_clock [all_clocks]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}
