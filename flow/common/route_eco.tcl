# ============================================================================
# route_eco.tcl : timing repair on the routed, extracted design
# ============================================================================

# The last hold and setup misses show only with extracted wires: the port
# budgets move with the routed tree, and detours lengthen some nets. They
# are repaired here, on the routed database, and only the nets whose pins
# changed or moved are routed again. A level that sets TIE_OUTPUTS_TCL
# gets a tie cell for each constant output in the same step, so that the
# placement and routing around them stay as they were.

# The port budgets count from the register at the mean clock arrival, which
# the SDC picks when it is read. It is read after each extraction, since a
# reference picked on the wires of an earlier step stood 13 ps away from
# the mean on the routed top and hid a setup miss on its link inputs.
proc route_eco_extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -for_timing
    read_sdc $::env(FUNCTIONAL_SDC)
    set_propagated_clock [all_clocks]
}

# The route check reads the last detailed route's violations under one
# name, so a report left from an earlier run must not stand in for them.
set eco_final_report $::env(REPORTS_DIR)/5_route_final_drc.rpt
file delete -force $eco_final_report

set ::clock_tree_built 1
route_eco_extract

set eco_setup [worst_slack -max]
set eco_hold  [worst_slack -min]
set eco_slew  [sta::max_slew_violation_count]
set eco_load  [sta::max_capacitance_violation_count]
puts [format "route_eco: routed  setup %.1f ps  hold %.1f ps  %d slew and %d load violations" \
    $eco_setup $eco_hold $eco_slew $eco_load]

# Each net's pins with their places, to find the nets that the repair
# touched.
proc route_eco_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set entry {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend entry "[$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]"
        }
        foreach bterm [$net getBTerms] {
            lappend entry "port [$bterm getName]"
        }
        dict set pins [$net getName] [lsort $entry]
    }
    return $pins
}

# The violations of the last detailed route, in its own report.
set eco_report $::env(REPORTS_DIR)/5_route_drc.rpt

set eco_ties [expr {[info exists ::env(TIE_OUTPUTS_TCL)] && $::env(TIE_OUTPUTS_TCL) ne ""}]
set eco_timing [expr {$eco_hold < $::env(ROUTE_ECO_HOLD_MARGIN) || $eco_setup < 0 || $eco_slew > 0 || $eco_load > 0}]

# A second round takes what the first round's own new wires left.
set eco_round 0
while {($eco_ties && $eco_round == 0) || ($eco_timing && $eco_round < $::env(ROUTE_ECO_ROUNDS))} {
    incr eco_round
    set before [route_eco_pins]

    global_route -start_incremental

    # A net that lost ports keeps its wires to their pins, so it is routed
    # again too: the pin lists above name the ports.
    if {$eco_ties && $eco_round == 1} {
        source $::env(TIE_OUTPUTS_TCL)
    }

    # Detours that detailed routing took can leave a net over the slew
    # limit, which global routing had met.
    if {$eco_slew > 0 || $eco_load > 0} {
        repair_design -verbose
    }
    if {$eco_timing} {
        unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
        repair_timing -hold -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) -skip_last_gasp -verbose
        repair_timing -setup -skip_last_gasp -skip_pin_swap -verbose
    }
    detailed_placement
    check_placement -verbose

    set after [route_eco_pins]
    set touched 0
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} {
            continue
        }
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr touched
    }
    puts "route_eco: round $eco_round, $touched nets to route again"
    global_route -end_incremental

    set eco_report $::env(REPORTS_DIR)/5_route_eco_drc.rpt
    if {$eco_round > 1} {
        set eco_report $::env(REPORTS_DIR)/5_route_eco_drc_round$eco_round.rpt
    }
    detailed_route -output_drc $eco_report -or_seed $::env(OR_SEED) -verbose 1
    route_eco_extract

    set eco_setup [worst_slack -max]
    set eco_hold  [worst_slack -min]
    set eco_slew  [sta::max_slew_violation_count]
    set eco_load  [sta::max_capacitance_violation_count]
    puts [format "route_eco: round %d repaired  setup %.1f ps  hold %.1f ps  %d slew and %d load violations" \
        $eco_round $eco_setup $eco_hold $eco_slew $eco_load]
    set eco_timing [expr {$eco_hold < 0 || $eco_setup < 0 || $eco_slew > 0 || $eco_load > 0}]
}

# Where the rounds leave a miss or less than 4 ps of setup, a level that
# sets ROUTE_ECO_ROUTED_REPAIR gets the router's own repair of routed
# timing, which also routes late long nets again on faster layers and
# shortens those that go round. On the top, a fill response net of 26 um
# was routed 274 um long through the record channel, and buffering alone
# could not make up for it. The 4 ps allow for the difference between the
# step's extraction and sign-off's.
set eco_aim 4.0
if {[info exists ::env(ROUTE_ECO_ROUTED_REPAIR)] && $::env(ROUTE_ECO_ROUTED_REPAIR) && ($eco_timing || $eco_setup < $eco_aim)} {
    repair_routed_timing -rounds 3 -more_rounds -all_gains -setup_margin $eco_aim -hold_margin $::env(ROUTE_ECO_HOLD_MARGIN) \
        -extract_args [list -ext_model_file $::env(RCX_RULES)] \
        -route_args [list -or_seed $::env(OR_SEED)]
    set eco_report $::env(REPORTS_DIR)/5_route_eco_drc_routed.rpt
    detailed_route -output_drc $eco_report -or_seed $::env(OR_SEED) -verbose 1
    route_eco_extract
    puts [format "route_eco: routed repair  setup %.1f ps  hold %.1f ps  %d slew and %d load violations" \
        [worst_slack -max] [worst_slack -min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# ----------------------------------------------------------------------------
# Last violations
# ----------------------------------------------------------------------------

# A detailed route that stops with violations goes on from its own wires
# when it is called again, and may then clear them. The routed database is
# held to none, so up to ROUTE_ECO_DRC_CALLS more calls are made while the
# last report lists any.
proc route_eco_violations {report} {
    if {![file exists $report]} {
        error "route_eco: no violation report $report"
    }
    set handle [open $report]
    set count [regexp -all -line {^violation type:} [read $handle]]
    close $handle
    return $count
}

set eco_violations [route_eco_violations $eco_report]
set eco_calls 0
while {$eco_violations > 0 && $eco_calls < $::env(ROUTE_ECO_DRC_CALLS)} {
    incr eco_calls
    puts "route_eco: $eco_violations router violations left, detailed route call $eco_calls"
    set eco_report $::env(REPORTS_DIR)/5_route_eco_drc_$eco_calls.rpt
    detailed_route -output_drc $eco_report -or_seed $::env(OR_SEED) -verbose 1
    set eco_violations [route_eco_violations $eco_report]
}
if {$eco_calls > 0} {
    route_eco_extract
    puts [format "route_eco: after %d more calls  %d violations  setup %.1f ps  hold %.1f ps" \
        $eco_calls $eco_violations [worst_slack -max] [worst_slack -min]]
}

# The last call's report is the routed database's, which the route check
# counts.
file copy -force $eco_report $eco_final_report
puts "route_eco: $eco_violations router violations in [file tail $eco_report], kept as [file tail $eco_final_report]"
