# ============================================================================
# route_check.tcl : checks of a routed level for continuous integration
# ============================================================================

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set project  $::env(PROJECT_DIR)
set results  $project/build/$level/results/asap7/$level/base
set reports  $project/build/$level/reports/asap7/$level/base
set platform $::env(FLOW_HOME)/platforms/asap7
set failures {}

# Rows of signoff/pending, whose first word is the key
set pending {}
if {[file exists $project/signoff/pending]} {
    foreach line [split [exec cat $project/signoff/pending] "\n"] {
        if {[string match "#*" [string trim $line]]} {
            continue
        }
        lappend pending [lindex $line 0]
    }
}

# ----------------------------------------------------------------------------
# Design at SS and FF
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
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every name in the SDC must match an object.
set ::clock_tree_built 1
with_output_to_variable sdc_log [list read_sdc $project/constraints/${level}_func.sdc]
foreach line [split $sdc_log "\n"] {
    if {[regexp {STA-0(366|363|364|365|367|471)} $line]} {
        lappend failures "constraint: $line"
    }
}
set_propagated_clock [all_clocks]

# Every endpoint is timed, apart from pins that case analysis holds. The
# timer also lists input pins that drive nothing, which start no path, and
# endpoints that only a set_max_delay bounds (the reset synchronizers).
with_output_to_variable setup_log {check_setup -verbose -unconstrained_endpoints}
set listing 0
foreach line [split $setup_log "\n"] {
    if {[regexp {unconstrained endpoints} $line]} {
        set listing 1
        continue
    }
    if {!$listing || ![regexp {^\s+(\S+)$} $line -> pin]} {
        continue
    }
    set bterm [$block findBTerm $pin]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
        if {[$bterm getNet] eq "NULL" || [llength [[$bterm getNet] getITerms]] == 0} {
            puts "route_check: input $pin drives nothing"
            continue
        }
    }
    if {$bterm eq "NULL" && ![catch {get_property [get_pins $pin] is_constant} constant] && $constant} {
        continue
    }
    if {$bterm eq "NULL"} {
        set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
        if {[llength $paths] > 0 && [string is double -strict [get_property [lindex $paths 0] slack]]} {
            puts "route_check: $pin bounded by a maximum delay, slack [get_property [lindex $paths 0] slack]"
            continue
        }
    }
    lappend failures "unconstrained endpoint: $pin"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# Each macro is placed and fixed inside the die, on the manufacturing grid,
# upright or mirrored upright, and overlaps no other macro.
set core [$block getDieArea]
set grid [expr {round(0.001 * [$block getDbUnitsPerMicron])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name: not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name: outside the die"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name: off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
        lappend failures "macro $name: turned ([$inst getOrient])"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name: overlaps [$other getName]"
        }
    }
    lappend macros $inst
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr unconnected
            if {$unconnected <= 10} {
                lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName]: no net"
            }
        }
    }
}
if {$unconnected > 10} {
    lappend failures "supply pins without a net: $unconnected in all"
}
# A top has no supply pins: sign-off feeds it at the bump points, which
# this check cannot read, so a net without terminals is a finding of its
# own, listed under LEVEL_supply_terminals.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        if {[string match "*PSM-0025*" $message] || [string match "*does not contain any terminals*" $message]} {
            lappend failures "terminals $net: $message"
        } else {
            lappend failures "supply $net: $message"
        }
    }
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

if {![design_is_routed]} {
    lappend failures "routing: unrouted nets remain"
}

# The routing step's hook keeps the report of the last detailed route,
# which routed the database checked here, under one name. Each violation
# is a type line followed by its bounding box, and a report whose two
# counts differ is not read as it was written. ROUTE_DRC_REPORT names
# another report, for the bad inputs in tests/cases/route_check.
set drc_file $reports/5_route_final_drc.rpt
if {[info exists ::env(ROUTE_DRC_REPORT)]} {
    set drc_file $::env(ROUTE_DRC_REPORT)
}
if {![file exists $drc_file]} {
    lappend failures "routing: no report of the last detailed route ($drc_file)"
} else {
    set drc_text  [exec cat $drc_file]
    set drc_types [regexp -all -line {^\s*violation type:} $drc_text]
    set drc_boxes [regexp -all -line {^\s*bbox} $drc_text]
    if {$drc_types != $drc_boxes} {
        lappend failures "routing: [file tail $drc_file] not read, $drc_types violation types and $drc_boxes boxes"
    } elseif {$drc_types} {
        lappend failures "routing: $drc_types router DRC violations in [file tail $drc_file]"
    } else {
        puts "route_check: 0 router DRC violations in [file tail $drc_file]"
    }
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

# Negative slack fails unless signoff/pending lists the level's slack.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing

# The port budgets' reference register is picked when the SDC is read, so
# the SDC is read again on the extracted wires.
read_sdc $project/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

foreach {check side corner} {setup max slow hold min slow hold min fast} {
    set slack [worst_slack -$side -corner $corner]
    puts [format "%s %s %s worst slack %.2f ps" $level $check $corner $slack]
    if {$slack >= 0} {
        continue
    }
    set listed 0
    foreach key $pending {
        if {[string match $key "$level:slack:$check/func/$corner"] || $key eq "$level:slack"} {
            set listed 1
        }
    }
    if {!$listed} {
        lappend failures [format "slack: %s at %s is %.2f ps" $check $corner $slack]
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

# A finding counts unless signoff/pending lists its check for this level,
# under the names that sign-off uses for the same check.
set check_of {
    constraint               sdc
    {unconstrained endpoint} constrained
    macro                    macros
    supply                   grid
    {supply pin}             grid
    {supply pins}            grid
    routing                  routing
    slack                    slack
}
set counted {}
foreach failure $failures {
    set check ""
    foreach {prefix name} $check_of {
        if {[string match "$prefix*" $failure]} {
            set check $name
        }
    }
    set listed 0
    foreach key $pending {
        if {$check ne "" && ($key eq "$level:$check" || [string match "$level:$check:*" $key])} {
            set listed 1
        }
        if {[string match "terminals *" $failure] && $key eq "${level}_supply_terminals"} {
            set listed 1
        }
    }
    if {$listed} {
        puts "LISTED $level $failure"
    } else {
        puts "FAIL $level $failure"
        lappend counted $failure
    }
}
set failures $counted
if {[llength $failures]} {
    puts "route_check: $level FAILED, [llength $failures] findings"
    exit 1
}
puts "route_check: $level passed"
