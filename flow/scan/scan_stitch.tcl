# ============================================================================
# scan_stitch.tcl : scan chains stitched by location after global placement
# ============================================================================

set block [ord::get_db_block]
set die   [$block getDieArea]

# ----------------------------------------------------------------------------
# Net tracing
# ----------------------------------------------------------------------------

proc scan_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne $direction || [$iterm getSigType] ne "SIGNAL"} continue
        set iterm
    }
}

proc scan_is_buffer {inst} {
    regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

# Returns the net past the input buffers that the flow put behind PORT.
proc scan_input_net {port} {
    set net [$port getNet]
    while {1} {
        set loads [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set iterm
        }]
        if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
            return $net
        }
        set output [lindex [scan_pins [[lindex $loads 0] getInst] OUTPUT] 0]
        if {[$output getNet] eq "NULL"} {
            return $net
        }
        set net [$output getNet]
    }
}

# Returns the tie cell that holds PORT low, past the flow's output buffers,
# and the pin or port that it drives on the way, or nothing when PORT is
# driven otherwise (by a partition at the top).
proc scan_output_tie {port} {
    set sink $port
    set net [$port getNet]
    while {$net ne "NULL"} {
        set drivers [lmap iterm [$net getITerms] {
            if {[$iterm getIoType] ne "OUTPUT"} continue
            set iterm
        }]
        if {[llength $drivers] != 1} {
            return {}
        }
        set driver [[lindex $drivers 0] getInst]
        if {[regexp {^TIELO} [[$driver getMaster] getName]]} {
            return [list $driver $sink]
        }
        if {![scan_is_buffer $driver] || [llength [$net getITerms]] != 1
                || [llength [$net getBTerms]] != 1} {
            return {}
        }
        set sink [lindex [scan_pins $driver INPUT] 0]
        set net  [$sink getNet]
    }
    return {}
}

# ----------------------------------------------------------------------------
# Scan flops and ports
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        if {[[$inst findITerm SI] getNet] ne "NULL"} {
            error "scan_stitch: [$inst getName] is already stitched"
        }
        lappend flops $inst
    }
}

# A chain is this level's own where the netlist ties its scan_out low. At
# the top, the other scan ports belong to the partitions' chains.
set port_count 0
set own_chains {}
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
    set scan_out [$block findBTerm "scan_out\[$port_count\]"]
    if {$scan_out eq "NULL"} {
        error "scan_stitch: scan_in\[$port_count\] has no scan_out\[$port_count\]"
    }
    if {[scan_output_tie $scan_out] ne {}} {
        lappend own_chains $port_count
    }
    incr port_count
}
set chain_count [llength $own_chains]
if {$chain_count == 0 || [llength $flops] < 2 * $chain_count} {
    error "scan_stitch: [llength $flops] scan flops for $chain_count chains"
}

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# Flops on a generated clock go to the end of a chain. The only one is the
# lite clock, a gated branch of clk that rises on the same edge. The tree
# balances the gate's leaves with the other clk leaves, so the single step
# from a clk flop to a lite flop in a chain is an ordinary same-edge path,
# timed and hold-repaired like any other, and needs no lockup latch.
set generated [dict create]
foreach clock [get_clocks -quiet *] {
    if {[get_property $clock is_generated]} {
        foreach cell [all_registers -cells -clock $clock] {
            dict set generated [sta::sta_to_db_inst $cell] 1
        }
    }
}
set late {}
set early {}
foreach inst $flops {
    if {[dict exists $generated $inst]} {
        lappend late $inst
    } else {
        lappend early $inst
    }
}

# ----------------------------------------------------------------------------
# Port edge
# ----------------------------------------------------------------------------

# The chains start and end at the edge that holds the first own scan_in.
# Chain k takes the k-th slice of the flops along that edge, in the order
# of the scan_in pins, so that no chain crosses another to reach its ports.
proc scan_pin_position {bterm} {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "scan_stitch: [$bterm getName] is not placed yet"
    }
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

lassign [scan_pin_position [$block findBTerm "scan_in\[[lindex $own_chains 0]\]"]] pin_x pin_y
set distances [list \
    bottom [expr {$pin_y - [$die yMin]}] \
    top    [expr {[$die yMax] - $pin_y}] \
    left   [expr {$pin_x - [$die xMin]}] \
    right  [expr {[$die xMax] - $pin_x}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]

# Each flop becomes {inst along across}: its distance along the edge and
# its distance away from it.
proc scan_record {inst edge} {
    lassign [$inst getLocation] x y
    switch $edge {
        bottom {list $inst $x $y}
        top    {list $inst $x [expr {-$y}]}
        left   {list $inst $y $x}
        right  {list $inst $y [expr {-$x}]}
    }
}

set pin_order {}
foreach chain $own_chains {
    lassign [scan_pin_position [$block findBTerm "scan_in\[$chain\]"]] x y
    lappend pin_order [list $chain [expr {$edge in {bottom top} ? $x : $y}]]
}
set pin_order [lmap entry [lsort -integer -index 1 $pin_order] {lindex $entry 0}]

set early [lsort -integer -index 1 [lmap inst $early {scan_record $inst $edge}]]
set late  [lsort -integer -index 1 [lmap inst $late {scan_record $inst $edge}]]

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------

# Lengths differ by one at most. Late flops fill the tails of the last
# chains along the edge.
set total [expr {[llength $early] + [llength $late]}]
set remaining_late [llength $late]
set lengths [dict create]
set late_counts [dict create]
for {set slot [expr {$chain_count - 1}]} {$slot >= 0} {incr slot -1} {
    set length [expr {$total / $chain_count + ($slot < $total % $chain_count)}]
    set taken  [expr {min($length, $remaining_late)}]
    dict set lengths $slot $length
    dict set late_counts $slot $taken
    incr remaining_late -$taken
}

# ----------------------------------------------------------------------------
# Serpentine order
# ----------------------------------------------------------------------------

# Orders RECORDS (sorted along the edge) in an even number of columns, up
# the first and down the next, so that a chain leaves the edge and comes
# back to it. Columns about two flop pitches wide keep each step short.
proc scan_serpentine {records} {
    set count [llength $records]
    if {$count == 0} {
        return {}
    }
    set width  [expr {max(1, [lindex $records end 1] - [lindex $records 0 1])}]
    set depths [lsort -integer [lmap record $records {lindex $record 2}]]
    set height [expr {max(1, [lindex $depths end] - [lindex $depths 0])}]
    set pitch  [expr {sqrt(double($width) * $height / $count)}]
    set columns [expr {2 * max(1, round($width / (4.0 * $pitch)))}]
    set columns [expr {min($columns, max(1, $count / 2) * 2)}]

    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set first [expr {$column * $count / $columns}]
        set last  [expr {($column + 1) * $count / $columns - 1}]
        set slice [lsort -integer -index 2 [lrange $records $first $last]]
        if {$column % 2} {
            set slice [lreverse $slice]
        }
        foreach record $slice {
            lappend order [lindex $record 0]
        }
    }
    return $order
}

set chains [dict create]
set early_start 0
set late_start 0
for {set slot 0} {$slot < $chain_count} {incr slot} {
    set late_count  [dict get $late_counts $slot]
    set early_count [expr {[dict get $lengths $slot] - $late_count}]
    set early_part  [lrange $early $early_start [expr {$early_start + $early_count - 1}]]
    set late_part   [lrange $late $late_start [expr {$late_start + $late_count - 1}]]
    incr early_start $early_count
    incr late_start $late_count
    dict set chains [lindex $pin_order $slot] \
        [concat [scan_serpentine $early_part] [scan_serpentine $late_part]]
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc scan_output_net {block inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]__scan_qn"]
        $output connect $net
    }
    return $net
}

set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]

if {[info exists ::env(SCAN_CHAIN_FILE)]} {
    set chain_file $::env(SCAN_CHAIN_FILE)
} else {
    set chain_file $::env(REPORTS_DIR)/scan_chains.tsv
}
file mkdir [file dirname $chain_file]
set listing [open $chain_file w]
puts $listing "chain\tlength\tscan_in\tscan_out\tfirst\tlast"

foreach chain $own_chains {
    set order [dict get $chains $chain]
    set net [scan_input_net [$block findBTerm "scan_in\[$chain\]"]]
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [scan_output_net $block $inst]
    }

    # The tie goes once it holds nothing else low.
    lassign [scan_output_tie [$block findBTerm "scan_out\[$chain\]"]] tie sink
    set tie_net [$sink getNet]
    $sink disconnect
    $sink connect $net
    if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    } elseif {[$tie_net getName] eq "scan_out\[$chain\]"} {
        # The netlist named the shared tie net after this port.
        $tie_net rename "scan_out_${chain}_tie"
    }

    # The flow buffers no port that a tie drives, so the chain's last flop
    # would drive the pin itself.
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$sink eq $port} {
        set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_${chain}_buffer"]
        set inner [odb::dbNet_create $block "scan_out_${chain}_inner"]
        set last_output [[lindex $order end] findITerm QN]
        $last_output disconnect
        $last_output connect $inner
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
        lassign [scan_pin_position $port] x y
        set core [$block getCoreArea]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
    }

    set first [[lindex $order 0] getName]
    set last  [[lindex $order end] getName]
    if {[regexp {\.stage1(?![0-9A-Za-z_])} $last]} {
        error "scan_stitch: chain $chain ends on synchronizer stage $last"
    }
    puts $listing "$chain\t[llength $order]\tscan_in\[$chain\]\tscan_out\[$chain\]\t$first\t$last"
    puts [format "scan_stitch: chain %2d  %6d flops  %s .. %s" $chain [llength $order] $first $last]
}
close $listing

puts "scan_stitch: [$block getName] $chain_count chains, $total flops,\
    [llength $late] on generated clocks, ports on the $edge edge"
