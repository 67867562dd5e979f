# ============================================================================
# cts_post.tcl : SRAM clocks, port budgets and repair after the tree
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

proc cts_post_is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc cts_post_inverts {inst} {
    regexp {^(INV|CKINV)} [[$inst getMaster] getName]
}

# Returns {net upright driver_is_leaf} for every net of the tree under
# ROOT, walking through the tree's buffers and inverters but not through
# clock gates. A leaf net drives register clock pins.
proc cts_post_tree_nets {root} {
    set found {}
    set queue [list [list $root 1]]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net upright
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[cts_post_is_tree_cell $inst]} {
                set output [lindex [lmap pin [$inst getITerms] {
                    if {![$pin isOutputSignal]} continue
                    set pin
                }] 0]
                set next [$output getNet]
                if {$next ne "NULL"} {
                    lappend queue [list $next [expr {[cts_post_inverts $inst] ? !$upright : $upright}]]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                set leaf 1
            }
        }
        lappend found [list $net $upright $leaf]
    }
    return $found
}

proc cts_post_distance {iterm inst} {
    set pin  [$iterm getBBox]
    set cell [$inst getBBox]
    expr {abs([$pin xCenter] - [$cell xCenter]) + abs([$pin yCenter] - [$cell yCenter])}
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# Each SRAM gets a clock buffer of its own beside its clock pin, fed from
# the net two cells above the nearest leaf of the same clock. The buffer
# stands in for a leaf cell, so the SRAM is clocked about one tree level
# ahead of the registers around it, and that lead serves its hold checks.
# An SRAM clock pin loads its net with 25 fF, as much as a whole leaf, and
# hung on the tree itself it delayed the leaves beside it by up to 150 ps.
# The lead is stated at FF by the clock report; hold repair pads the rest,
# and setup at the SRAM inputs, whose paths start at a single flop, pays
# for it.
proc cts_post_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set sram_leads {}
foreach entry $::sram_clock_pins {
    lassign $entry sram_name net_name driver
    set sram [$block findInst $sram_name]
    set pin  [$sram findITerm clk]

    if {$driver eq {}} {
        set root [$block findNet $net_name]
    } else {
        lassign $driver driver_name driver_pin
        set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    }
    set tree [cts_post_tree_nets $root]
    set leaves {}
    foreach entry $tree {
        if {[lindex $entry 2]} {
            lappend leaves [lindex $entry 0]
        }
    }

    # Candidates: upright nets that drive a leaf cell.
    set best $root
    set best_distance 1e12
    foreach entry $tree {
        lassign $entry net upright leaf
        set source [cts_post_driver $net]
        if {!$upright || $source eq ""} {
            continue
        }
        set feeds_leaf 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![cts_post_is_tree_cell $inst]} {
                continue
            }
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] in $leaves} {
                    set feeds_leaf 1
                }
            }
        }
        if {!$feeds_leaf} {
            continue
        }
        set distance [cts_post_distance $pin $source]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # One level further up, through a buffer only, so the clock stays
    # upright. A clock without buffers below its root feeds it from the root.
    set above [cts_post_driver $best]
    if {$above ne "" && [regexp {^BUF} [[$above getMaster] getName]]} {
        set input [[$above findITerm A] getNet]
        if {$input ne "NULL"} {
            set best $input
        }
    }

    set name sram_clock_buffer_[llength $sram_leads]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $pin connect $output
    set box [$pin getBBox]
    set side [expr {[$box xCenter] < [[$sram getBBox] xCenter] ? -2000 : 1000}]
    $buffer setLocation [expr {[$box xCenter] + $side}] [expr {[$box yCenter] - 1000}]
    $buffer setPlacementStatus PLACED
    set_dont_touch [get_cells $name]
    lappend sram_leads [list $sram_name [$best getName]]
}
global_connect
puts "cts_post: [llength $sram_leads] SRAM clock pins on the register tree"

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# The port delays count from the registers' mean clock arrival, which is
# known only now, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(FUNCTIONAL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# A level with partitions delays its own registers to theirs, which moves
# the mean arrival, so the constraints are read once more.
if {[info exists ::env(CLOCK_BALANCE_TCL)]} {
    source $::env(CLOCK_BALANCE_TCL)
    read_sdc $::env(FUNCTIONAL_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold at the SRAM inputs needs more delay than a buffer gives, so the
# platform's delay cells are freed for this repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]

# Without -skip_last_gasp the repair moves register clocks by up to 100 ps
# for useful skew, which breaks the skew limit at the port registers.
repair_timing_helper -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
