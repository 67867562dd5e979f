# ============================================================================
# flat_timing.tcl : checker array timed flat across its partitions
# ============================================================================
# Run by OpenSTA, with FLAT_PROJECT, FLAT_CORNER (SS or FF), FLAT_MODE
# (func or shift), FLAT_INPUTS, FLAT_REPORTS and FLAT_TOP_SPEF set by
# scripts/flat_timing.py.
# FLAT_INPUTS holds one folder per level as the sign-off command writes it,
# with layout/final.v and parasitics/CORNER.spef.

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set corner   $::env(FLAT_CORNER)
set mode     $::env(FLAT_MODE)
set inputs   $::env(FLAT_INPUTS)
set reports  $::env(FLAT_REPORTS)
set project  $::env(FLAT_PROJECT)
set platform $::env(FLOW_HOME)/platforms/asap7
set top      checker_array

set partitions {
    u_tile0  checker_tile
    u_tile1  checker_tile
    u_tile2  checker_tile
    u_tile3  checker_tile
    u_icache shared_icache
}
set levels [concat $top [lsort -unique [dict values $partitions]]]

file mkdir $reports
set summary [open $reports/summary.tsv w]
set started [clock seconds]

# One line of the summary: a key and its values, tab separated.
proc record {args} {
    puts $::summary [join $args \t]
    flush $::summary
}

# The text that a report command prints.
proc capture {args} {
    with_output_to_variable text $args
    return $text
}

# Stops the session as "could not run", with the reason in the summary.
proc fail {message} {
    puts "flat_timing: error: $message"
    record error $message
    close $::summary
    exit 2
}

if {$corner ni {SS FF}} {
    fail "FLAT_CORNER is '$corner', not SS or FF"
}
if {$mode ni {func shift}} {
    fail "FLAT_MODE is '$mode', not func or shift"
}
record corner $corner
record mode $mode

set netlists {}
set spefs {}
foreach level $levels {
    dict set netlists $level $inputs/$level/layout/final.v
    dict set spefs $level $inputs/$level/parasitics/$corner.spef
}
# The top's own SPEF stops at the partition pins. The driver passes one
# with the partitions' port nets joined in, which the timer cannot do.
if {[info exists ::env(FLAT_TOP_SPEF)]} {
    dict set spefs $top $::env(FLAT_TOP_SPEF)
}
set sdc $project/constraints/${top}_$mode.sdc
foreach file [concat [dict values $netlists] [dict values $spefs] [list $sdc]] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# The platform's NLDM sets: SS is its WC list and FF its BC list. Only the
# threshold flavours and SRAMs that the netlists name are read.
set families {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
set flavours {R RVT L LVT SL SLVT SRAM SRAM}

set suffixes {}
set macros {}
foreach level $levels {
    set handle [open [dict get $netlists $level]]
    set text [read $handle]
    close $handle
    foreach {match suffix} [regexp -all -inline {_ASAP7_75t_(SRAM|SL|R|L)\s} $text] {
        dict set suffixes $suffix 1
    }
    foreach match [regexp -all -inline {\mfakeram\w*} $text] {
        dict set macros $match 1
    }
}
unset text

set libraries {}
foreach suffix [dict keys $suffixes] {
    set flavour [dict get $flavours $suffix]
    dict for {family date} $families {
        lappend libraries [glob -nocomplain \
            $platform/lib/NLDM/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$date.lib*]
    }
}
# The SRAM views are typical only, so both corners read the same file.
foreach macro [lsort [dict keys $macros]] {
    lappend libraries $platform/lib/NLDM/$macro.lib
}
foreach library $libraries {
    if {[llength $library] != 1 || ![file readable $library]} {
        fail "no single Liberty file for '$library'"
    }
}

# OpenSTA passes no rising edge through an ICG cell whose SE is held at 1,
# because the condition on its falling-only arc then disables the default
# arc, and every register behind a checker's clock gate would go untimed in
# the shift mode. The ICG cells sit in the SEQ libraries, which are read
# from a copy with that condition taken off.
file mkdir $reports/liberty
set read {}
foreach library $libraries {
    if {![string match *_SEQ_* [file tail $library]]} {
        lappend read $library
        continue
    }
    set handle [open $library]
    if {[string match *.gz $library]} {
        zlib push gunzip $handle
    }
    set text [read $handle]
    close $handle
    set count [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
    if {!$count} {
        fail "no held-open condition found on the ICG cells of $library"
    }
    set copy $reports/liberty/[file tail [regsub {\.gz$} $library {}]]
    set handle [open $copy w]
    puts -nonewline $handle $text
    close $handle
    lappend read $copy
    unset text
}

suppress_msg 1212
foreach library $read {
    read_liberty $library
}
record libraries [llength $libraries] [lsort [dict keys $suffixes]] [lsort [dict keys $macros]]

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach level $levels {
    read_verilog [dict get $netlists $level]
}
if {![link_design $top]} {
    fail "linking $top failed"
}
record linked [expr {[clock seconds] - $started}]

# A module that no netlist defines becomes an empty black box, and a cell
# that no Liberty holds has no arcs. Either one leaves paths out, so the
# run stops.
set leaves 0
set unresolved {}
foreach instance [sta::network_leaf_instances] {
    incr leaves
    if {[$instance liberty_cell] eq "NULL"} {
        lappend unresolved "[get_full_name $instance] ([get_property $instance ref_name])"
    }
}
dict for {instance level} $partitions {
    set cell [get_cells -quiet $instance]
    if {![llength $cell] || [get_property $cell ref_name] ne $level || ![get_property $cell is_hierarchical]} {
        lappend unresolved "$instance (no $level netlist)"
    }
}
record leaf_cells $leaves
record unresolved [llength $unresolved] {*}[lrange $unresolved 0 9]
if {[llength $unresolved]} {
    fail "[llength $unresolved] cells or modules unresolved after linking, first [lindex $unresolved 0]"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

read_spef [dict get $spefs $top]
dict for {instance level} $partitions {
    read_spef -path $instance [dict get $spefs $level]
}
record parasitics_read [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The top's SDC counts its port budgets from the mean clock arrival, which
# the helper takes from the built tree only when told so.
set ::clock_tree_built 1
read_sdc $sdc
record constraints_read [expr {[clock seconds] - $started}]

# The port budgets count from the register nearest the mean arrival, which
# the helper now takes over every register of the array, the partitions'
# included. The register it chose is recorded, because the top's own
# sign-off takes it from the top's registers alone.
foreach key [lsort [array names ::clock_arrival::chosen]] {
    set pin $::clock_arrival::chosen($key)
    record reference [lindex [split $key ,] 0] [get_full_name $pin] \
        [format %.2f [get_property $pin arrival_max_rise]]
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The top holds no SRAM, so its SDC has none of the partitions' derates
# for their typical-only views. They are repeated here as the partitions'
# SDCs set them.
set sram_cells [get_lib_cells -quiet {*/fakeram*}]
if {[llength $sram_cells]} {
    set_timing_derate -early 0.90 -cell_delay $sram_cells
    set_timing_derate -late  1.10 -cell_delay $sram_cells
    set_timing_derate -early 1.10 -cell_check $sram_cells
    set_timing_derate -late  1.10 -cell_check $sram_cells
}

# The port loads are set after the top's parasitics were read. They reach
# the reduced wire models only when those parasitics are read again.
read_spef [dict get $spefs $top]
record setup_done [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------

# A driver without parasitics passes only when nothing loads it (an unread
# input port, the unused output of an adder cell), and a partly annotated
# one only when it is a tie cell. Any other is a fault.
proc loads {pin} {
    set name [get_full_name $pin]
    set count 0
    foreach other [get_fanout -from $pin -flat -pin_levels 1] {
        if {[get_full_name $other] ne $name && [get_property $other direction] in {input bidirect}} {
            incr count
        }
    }
    return $count
}

proc driver {name} {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    return $pin
}

set text [capture report_parasitic_annotation -report_unannotated]
set handle [open $reports/annotation.rpt w]
puts $handle $text
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    close $handle
    fail "report_parasitic_annotation gave no counts"
}

set unloaded 0
set constant 0
set faulty {}
set section ""
foreach line [split $text \n] {
    if {[regexp {^Found \d+ (unannotated|partially unannotated) drivers} $line -> section]} {
        continue
    }
    # Load pins of a partly annotated driver are indented one step further.
    if {![regexp {^ (\S.*)$} $line -> name]} {
        continue
    }
    set pin [driver $name]
    if {[llength $pin] != 1} {
        lappend faulty $name
    } elseif {$section eq "unannotated" && [loads $pin] == 0} {
        incr unloaded
    } elseif {$section eq "partially unannotated" && [sta::object_type $pin] eq "Pin"
              && [string match TIE* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr constant
    } else {
        lappend faulty $name
    }
}
puts $handle "unannotated drivers without a load: $unloaded"
puts $handle "partly annotated tie cells: $constant"
puts $handle "other drivers without full parasitics: [llength $faulty]"
foreach name $faulty {
    puts $handle "  $name"
}
close $handle
record annotation $unannotated $partial $unloaded $constant [llength $faulty] {*}[lrange $faulty 0 9]
if {[llength $faulty]} {
    fail "[llength $faulty] drivers without full parasitics, first [lindex $faulty 0]"
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc ps {time} {
    format %.2f [sta::time_sta_ui $time]
}

foreach side {max min} {
    record slack $side [ps [sta::worst_slack_cmd $side]] [ps [sta::total_negative_slack_cmd $side]]
}

# ----------------------------------------------------------------------------
# Paths by region
# ----------------------------------------------------------------------------

# A pin's region is the partition instance that holds it, the top, or a
# port of the top.
proc region {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set head [lindex [split [get_full_name $pin] /] 0]
    if {[dict exists $::partitions $head]} {
        return $head
    }
    return top
}

proc group {from to} {
    if {$from eq "port" || $to eq "port"} {
        return port
    }
    if {$from eq "top" && $to eq "top"} {
        return top
    }
    if {$from eq $to} {
        return [expr {[dict get $::partitions $from] eq "checker_tile" ? "tile" : "cache"}]
    }
    if {$from eq "top"} {
        return top_to_partition
    }
    if {$to eq "top"} {
        return partition_to_top
    }
    return partition_to_partition
}

set groups {tile cache top_to_partition partition_to_top partition_to_partition top port}
set shown 3

foreach side {max min} {
    set check [dict get {max setup min hold} $side]
    set found {}
    foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set finish [$end pin]
        set slack [sta::time_sta_ui [$end slack]]
        dict lappend found [group [region $start] [region $finish]] [list $slack $start $finish]
    }

    set handle [open $reports/paths_$check.rpt w]
    foreach name $groups {
        set ends [lsort -real -index 0 [expr {[dict exists $found $name] ? [dict get $found $name] : {}}]]
        set negative 0.0
        foreach entry $ends {
            set negative [expr {$negative + min(0.0, [lindex $entry 0])}]
        }
        set worst [expr {[llength $ends] ? [format %.2f [lindex $ends 0 0]] : "-"}]
        record group $check $name [llength $ends] $worst [format %.2f $negative]

        puts $handle [string repeat = 78]
        puts $handle "$check, $name: [llength $ends] endpoints, worst $worst ps, total negative [format %.2f $negative] ps"
        puts $handle [string repeat = 78]
        foreach entry [lrange $ends 0 [expr {$shown - 1}]] {
            lassign $entry slack start finish
            puts $handle [capture report_checks -path_delay $side -from $start -to $finish \
                -format full_clock_expanded -fields {slew cap fanout} -digits 2]
        }
    }
    close $handle
}
record paths_done [expr {[clock seconds] - $started}]

# ----------------------------------------------------------------------------
# Clock arrival by region
# ----------------------------------------------------------------------------

# Late arrival of the rising edge at each register's clock pin, which is
# the clock's latency because every clock here rises at time zero. SRAM
# clock pins are kept apart from the flops.
set arrivals {}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    # An unclocked register has an infinite arrival and is counted apart.
    if {![string is double -strict $late] || ![string is double -strict $early]
        || abs($late) > 1e9 || abs($early) > 1e9} {
        dict incr unclocked [region $pin]
        continue
    }
    set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "sram" : "flop"}]
    dict lappend arrivals "[region $pin] $kind" [list $early $late]
}

set handle [open $reports/clocks.rpt w]
puts $handle [format "%-10s %-5s %7s %10s %10s %10s %10s" region sinks count "early min" "late max" "late mean" "spread"]
foreach key [lsort [dict keys $arrivals]] {
    lassign $key where kind
    set pairs [dict get $arrivals $key]
    set earliest [tcl::mathfunc::min {*}[lmap pair $pairs { lindex $pair 0 }]]
    set lates [lmap pair $pairs { lindex $pair 1 }]
    set latest [tcl::mathfunc::max {*}$lates]
    set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
    set spread [expr {$latest - [tcl::mathfunc::min {*}$lates]}]
    puts $handle [format "%-10s %-5s %7d %10.2f %10.2f %10.2f %10.2f" $where $kind [llength $pairs] \
        $earliest $latest $mean $spread]
    record latency $where $kind [llength $pairs] [format %.2f $earliest] [format %.2f $latest] \
        [format %.2f $mean] [format %.2f $spread]
}
dict for {where count} $unclocked {
    puts $handle [format "%-10s %-5s %7d   no clock arrival" $where any $count]
    record unclocked $where $count
}
puts $handle ""
puts $handle [capture report_clock_skew -setup -digits 2]
puts $handle [capture report_clock_skew -hold -digits 2]
puts $handle [capture report_clock_latency -digits 2]
close $handle

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set text [capture check_setup -verbose -unconstrained_endpoints]
set handle [open $reports/unconstrained.rpt w]
puts $handle $text
close $handle
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained
record unconstrained $unconstrained

set text [capture check_setup -verbose]
set handle [open $reports/check_setup.rpt w]
puts $handle $text
close $handle

record seconds [expr {[clock seconds] - $started}]
record end
close $summary
