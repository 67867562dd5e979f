# ============================================================================
# respin.tcl : revision B from the routed revision A top
# ============================================================================

set project  $::env(PROJECT_DIR)
set base     $::env(ECO_BASE)
set out      $::env(ECO_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

# ----------------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------------

define_corners slow fast
foreach {corner flavour} {slow SS fast FF} {
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{RVT,LVT,SLVT}_${flavour}_nldm_*.lib*] {
        read_liberty -corner $corner $lib
    }
    foreach views $::env(ECO_VIEWS) {
        foreach lib [glob $views/*_$corner.lib] {
            read_liberty -corner $corner $lib
        }
    }
}
read_db $base/6_final.odb
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $base/6_final.sdc
source $platform/setRC.tcl

# ----------------------------------------------------------------------------
# Timing before the edits
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

proc respin_slack {end delay corner} {
    get_property [lindex [find_timing_paths -path_delay $delay -corner $corner -to $end] 0] slack
}

proc respin_summary {file names} {
    set handle [open $file w]
    foreach name $names {
        set iterm [eco_pin [eco_register $name] D]
        set end [get_pins "[[$iterm getInst] getName]/D"]
        puts $handle [format "%-34s setup_slow %8.1f  hold_slow %8.1f  hold_fast %8.1f" $name \
            [respin_slack $end max slow] [respin_slack $end min slow] [respin_slack $end min fast]]
    }
    puts $handle [format "%-34s setup_slow %8.1f  hold_slow %8.1f  hold_fast %8.1f" "whole design" \
        [worst_slack -max -corner slow] [worst_slack -min -corner slow] [worst_slack -min -corner fast]]
    close $handle
    puts [exec cat $file]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# Every cell's master and place, to show afterwards that none was added,
# moved, swapped or removed
proc respin_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getId] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    return $cells
}
set cells_before [respin_cells]

set_routing_layers -signal M2-M7
source $project/flow/common/grt_layers.tcl
global_route -start_incremental -allow_congestion

source $project/flow/eco/eco_common.tcl
# The status decode loads the cause flops' D nets, so their slack is
# reported before and after.
set touched_ends {u_dispatcher.log_ready u_lite_regs.lite_rdata[8]}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend touched_ends u_retire_unit.last_cause\[$bit\]
}
respin_summary $out/timing_before.rpt $touched_ends

# Both changes by default. One alone gives the partial databases that the
# equivalence check must find unequal.
set changes {ready_threshold timeout_status}
if {[info exists ::env(ECO_CHANGES)] && $::env(ECO_CHANGES) ne ""} {
    set changes $::env(ECO_CHANGES)
}
foreach change $changes {
    source $project/flow/eco/$change.tcl
}

puts "respin: spares used"
foreach line $::eco_log {
    puts "respin:   $line"
}

# The sign-off's frozen table allows exactly the renamed spares, under
# both names, and takes them from this file.
set handle [open $out/frozen_except.toml w]
puts $handle "# frozen_except.toml : written by flow/eco/respin.tcl"
puts $handle "\[frozen\]"
set quoted [lmap name $::eco_renamed {format {"%s"} [string map {\\ {} \" {}} $name]}]
puts $handle "except = \[[join $quoted {, }]\]"
close $handle
puts "respin: renamed [join $::eco_renamed { -> }]"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again. The
# spares' pins are on M1 like every cell's, so routing starts at M2 and a
# via into a pin is kept inside the pin shape, which leaves M1 as drawn.
foreach net $::eco_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "respin: [llength $::eco_nets] nets to route again"
global_route -end_incremental

set drc_report $out/route_drc.rpt
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -via_in_pin_bottom_layer M1 -via_in_pin_top_layer M1 \
    -output_drc $drc_report -or_seed $::env(OR_SEED) -verbose 1
set handle [open $drc_report]
set violations [regexp -all -line {^violation type:} [read $handle]]
close $handle
puts "respin: $violations router violations"

check_antennas -report_file $out/antenna.rpt

set cells_after [respin_cells]
if {$cells_after ne $cells_before} {
    error "respin: cells were added, moved, swapped or removed"
}
puts "respin: [dict size $cells_after] cells, each with its master and place of revision A"

write_db      $out/6_final.odb
write_def     $out/checker_array_final.def
write_verilog $out/checker_array_final.v

# ----------------------------------------------------------------------------
# Timing of the touched paths
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

set names {}
foreach name [linsert $touched_ends 1 u_retire_unit.last_timeout] {
    if {[dict exists $::eco_registers $name]} {
        lappend names $name
    }
}
set ends [lmap name $names {get_pins "[[eco_register $name] getName]/D"}]

set report $out/timing.rpt
set handle [open $report w]
close $handle
foreach end $ends {
    report_checks -path_delay max -corner slow -to $end -fields {slew cap} -digits 1 >> $report
    report_checks -path_delay min -corner slow -to $end -digits 1 >> $report
    report_checks -path_delay min -corner fast -to $end -digits 1 >> $report
}
if {"u_retire_unit.last_timeout" in $names} {
    set status_out [get_pins "[[eco_register u_retire_unit.last_timeout] getName]/QN"]
    report_checks -path_delay max -corner slow -through $status_out -group_path_count 3 -fields {slew cap} -digits 1 >> $report
    report_checks -path_delay min -corner fast -through $status_out -group_path_count 3 -digits 1 >> $report
}

respin_summary $out/timing_summary.rpt $names

# Worst slack through each new net of the ECO
set handle [open $out/timing_new_nets.rpt w]
foreach net $::eco_nets {
    set name [$net getName]
    if {![string match eco_* $name] || [llength [$net getITerms]] < 2} {
        continue
    }
    set through [get_nets $name]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner slow -through $through] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -path_delay min -corner fast -through $through] 0] slack]
    puts $handle [format "%-24s setup_slow %8.1f  hold_fast %8.1f" $name $setup $hold]
}
close $handle
puts [exec cat $out/timing_new_nets.rpt]
