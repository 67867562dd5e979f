# ============================================================================
# clock_report.tcl : insertion delay, skew and SRAM lead per clock
# ============================================================================

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set corner   $::env(CORNER)
set project  $::env(PROJECT_DIR)
set results  $project/build/$level/results/asap7/$level/base
set platform $::env(FLOW_HOME)/platforms/asap7
set reports  $project/build/$level/reports/clocks
file mkdir $reports

# ----------------------------------------------------------------------------
# Design at one corner
# ----------------------------------------------------------------------------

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
read_db $results/$stage.odb

set ::clock_tree_built 1
read_sdc $project/constraints/${level}_func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[string match 6_* $stage]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# Midpoint of the early and late arrival of CLOCK's rising edge at PIN, or
# an empty string where the clock does not reach it.
proc clock_report_arrival {clock pin} {
    set head "([get_name $clock] ^) r "
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

set summary [open $reports/${stage}_$corner.txt w]
puts $summary [format "%-10s %-12s %8s %9s %9s %9s %9s" clock sinks count "min(ps)" "max(ps)" "mean(ps)" "skew(ps)"]

foreach clock [all_clocks] {
    set latencies {}
    set named {}
    set macro_pins {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
        if {[[$inst getMaster] isBlock]} {
            lappend macro_pins $pin
            continue
        }
        set arrival [clock_report_arrival $clock $pin]
        if {$arrival ne ""} {
            lappend latencies $arrival
            lappend named [list $arrival [get_full_name $pin]]
        }
    }
    if {![llength $latencies]} {
        continue
    }
    set low  [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    puts $summary [format "%-10s %-12s %8d %9.1f %9.1f %9.1f %9.1f" [get_name $clock] registers \
        [llength $latencies] $low $high $mean [expr {$high - $low}]]

    set ranked [lsort -real -index 0 $named]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
        puts $summary [format "%-10s %-12s %8s %9.1f %9s %9s %9s  %s" [get_name $clock] extreme "" \
            [lindex $entry 0] "" "" "" [lindex $entry 1]]
    }

    # Macros: an SRAM's lead is the registers' mean arrival less its own. A
    # partition's pin arrival is shown with its own internal delay added,
    # as its timing view gives it.
    foreach pin $macro_pins {
        set arrival [clock_report_arrival $clock $pin]
        if {$arrival eq ""} {
            continue
        }
        puts $summary [format "%-10s %-12s %8s %9.1f %9s %9.1f lead %6.1f  %s" [get_name $clock] \
            [get_property [$pin instance] ref_name] 1 $arrival "" $arrival [expr {$mean - $arrival}] \
            [get_full_name $pin]]
    }
}
close $summary

set details $reports/${stage}_${corner}_skew.txt
report_clock_skew > $details
report_clock_skew -hold >> $details
report_clock_latency -include_internal_latency >> $details
puts [exec cat $reports/${stage}_$corner.txt]
