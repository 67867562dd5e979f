# ============================================================================
# clock_balance.tcl : top registers balanced to the partitions' registers
# ============================================================================

# The tree builder balances the top's registers against each partition's
# clock pin plus the insertion delay in the partition's view, but it reads
# that delay at one corner only. Flat timing takes the mean arrival over
# every register of the array at SS, so the top's registers are delayed
# here until their SS mean matches the partitions' registers, weighted by
# register count. The partitions' own mean comes from their routed clock
# reports.

set block   [ord::get_db_block]
set project $::env(PROJECT_DIR)
set balance_scene  slow
set balance_cell   BUFx4f_ASAP7_75t_SL
set balance_within 6.0
set balance_rounds 8
set balance_count  0

# Mean of the early and late arrival of clk's rising edge, or nothing for
# a pin on another clock
proc balance_arrival {pin scene} {
    set head "(clk ^) r "
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

proc balance_is_tree_cell {inst} {
    regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]
}

proc balance_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Partition clock pins below NET, through the tree's buffers and inverters
proc balance_partition_pins {net partitions} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] in $partitions} {
            incr count
        } elseif {[balance_is_tree_cell $inst]} {
            set next [balance_output $inst]
            if {$next ne "NULL"} {
                incr count [balance_partition_pins $next $partitions]
            }
        }
    }
    return $count
}

# The highest nets of the tree that reach no partition
proc balance_register_roots {net partitions} {
    if {[balance_partition_pins $net $partitions] == 0} {
        return [list $net]
    }
    set roots {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[balance_is_tree_cell $inst]} {
            set next [balance_output $inst]
            if {$next ne "NULL"} {
                lappend roots {*}[balance_register_roots $next $partitions]
            }
        }
    }
    return $roots
}

# ----------------------------------------------------------------------------
# Partitions' register arrival
# ----------------------------------------------------------------------------

set partitions {}
set weighted 0.0
set registers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set report $project/build/$master/reports/clocks/6_final_slow.txt
    if {![[$inst getMaster] isBlock] || ![file exists $report]} {
        continue
    }
    set inside ""
    foreach line [split [read [set handle [open $report]]] "\n"] {
        if {[lindex $line 0] eq "clk" && [lindex $line 1] eq "registers"} {
            set count  [lindex $line 2]
            set inside [lindex $line 5]
        }
    }
    close $handle
    if {$inside eq ""} {
        error "clock_balance: no clk register line in $report"
    }
    lappend partitions $master
    set pin_arrival [balance_arrival [get_pins [$inst getName]/clk] $balance_scene]
    if {$pin_arrival eq ""} {
        error "clock_balance: no clk arrival at [$inst getName]/clk"
    }
    set weighted [expr {$weighted + ($pin_arrival + $inside) * $count}]
    incr registers $count
    puts [format "clock_balance: %-10s pin %6.1f ps + inside %6.1f ps, %d registers" \
        [$inst getName] $pin_arrival $inside $count]
}
if {$registers == 0} {
    error "clock_balance: no partition with a routed clock report"
}
set target [expr {$weighted / $registers}]
set partitions [lsort -unique $partitions]

# ----------------------------------------------------------------------------
# Top registers
# ----------------------------------------------------------------------------

set clock_net [[$block findBTerm clk] getNet]
set top_pins {}
foreach pin [all_registers -clock clk -rise_clock clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {![[$inst getMaster] isBlock] && [balance_arrival $pin $balance_scene] ne ""} {
        lappend top_pins $pin
    }
}
if {![llength $top_pins]} {
    error "clock_balance: no top register on clk"
}

for {set round 0} {$round <= $balance_rounds} {incr round} {
    set sum 0.0
    foreach pin $top_pins {
        set sum [expr {$sum + [balance_arrival $pin $balance_scene]}]
    }
    set mean  [expr {$sum / [llength $top_pins]}]
    set short [expr {$target - $mean}]
    puts [format "clock_balance: round %d, top registers %.1f ps, partitions' registers %.1f ps, short by %.1f ps" \
        $round $mean $target $short]
    if {$short <= $balance_within || $round == $balance_rounds} {
        break
    }

    # One buffer at the head of each branch that feeds only the top's own
    # clock pins, so every top register moves by the same step.
    set roots [balance_register_roots $clock_net $partitions]
    puts "clock_balance: a buffer on each of [llength $roots] branches"
    if {![llength $roots]} {
        error "clock_balance: every branch of the tree reaches a partition"
    }
    foreach net $roots {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set name clock_balance_${round}_[incr balance_count]
        insert_buffer -net [get_nets [$net getName]] -buffer_cell $balance_cell \
            -buffer_name $name -net_name ${name}_net
        set_dont_touch [get_cells ${name}*]
    }
    estimate_parasitics -placement
}
