# ============================================================================
# handoff.tcl : one corner's SPEF and timing view of a routed level
# ============================================================================

set level    $::env(LEVEL)
set corner   $::env(CORNER)
set project  $::env(PROJECT_DIR)
set out      $::env(HANDOFF_OUT)
set work     $::env(HANDOFF_WORK)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out $work

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

# One corner a session, as for the partitions' own views.
set flavour [dict get {slow SS typical TT fast FF} $corner]
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
    read_liberty $lib
}
foreach macro $::env(MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach partition $::env(PARTITIONS) {
    read_liberty $project/build/$partition/views/${partition}_$corner.lib
}
read_db $::env(DATABASE)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The kit has one rule file for every corner, so every corner's file
# describes the same wires.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
write_spef $out/${level}_$corner.spef

# ----------------------------------------------------------------------------
# Timing view and abstract
# ----------------------------------------------------------------------------

# A partition keeps the views that the top was built on, so only the top's
# are written here.
if {$::env(HANDOFF_VIEWS) eq "1"} {
    # The driving cells name the slow library and would be counted into
    # every arc, so the view is timed from a copy of the SDC without them.
    set source [open $project/constraints/${level}_func.sdc]
    set text [read $source]
    close $source
    set copy [open $work/${level}_view.sdc w]
    puts $copy [regsub -line -all {^set_driving_cell .*$} $text {}]
    close $copy

    read_spef $out/${level}_$corner.spef
    set ::clock_tree_built 1
    read_sdc $work/${level}_view.sdc
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]

    write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib
    if {$corner eq "slow"} {
        write_abstract_lef -bloat_occupied_layers $out/$level.lef
    }
}
