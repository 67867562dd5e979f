# ============================================================================
# ready_threshold.tcl : ready threshold from 2 to 10 with spare gates
# ============================================================================

# Revision B moves both compares of the free count in ready's cone by the
# same amount: "at least 2 free" becomes "at least 10", and "at least 3"
# (after a body record) becomes "at least 11".
set ready_old   2
set ready_new   10
set ready_count 10

set ready_flop  [eco_register u_dispatcher.log_ready]
set ready_input [[eco_pin $ready_flop D] getNet]
set ready_bits  {}
for {set bit 0} {$bit < $ready_count} {incr bit} {
    lappend ready_bits u_dispatcher.free_count\[$bit\]
}
set ready_guards {u_dispatcher.discard u_retire_unit.rollback_q}

# ----------------------------------------------------------------------------
# Compares in ready's own cone
# ----------------------------------------------------------------------------

# Only gates whose every load lies in ready's cone may lose a load, so the
# other users of the free count keep their values.
set cone    [eco_fanin $ready_input]
set own     $cone
set changed 1
while {$changed} {
    set changed 0
    dict for {name inst} $own {
        set net [[eco_output $inst] getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            if {$load ne $ready_flop && ![dict exists $own [$load getName]]} {
                dict unset own $name
                set changed 1
                break
            }
        }
    }
}
puts "ready_threshold: [dict size $cone] gates in the cone of ready, [dict size $own] of them only in it"

# The compares end where a net that depends on the free count and the
# guards alone enters a gate that mixes in anything else. Synthesis may
# split one compare over several pins of that gate (an AND of the count's
# upper bits with bit 1, say), so the cut is made at the gate's pins
# rather than at a net.
proc ready_pure {net allowed} {
    set support [eco_support $net]
    if {[llength [lsearch -all -inline $support u_dispatcher.free_count*]] == 0} {
        return 0
    }
    foreach item $support {
        if {$item ni $allowed} {
            return 0
        }
    }
    return 1
}

proc ready_signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
            continue
        }
        set iterm
    }
}

set allowed  [concat $ready_bits $ready_guards]
if {[ready_pure $ready_input $allowed]} {
    error "ready_threshold: ready's D pin takes a compare straight, so no gate is left to cut"
}
set boundary [dict create]
dict for {name inst} $cone {
    if {[ready_pure [[eco_output $inst] getNet] $allowed]} {
        continue
    }
    foreach iterm [ready_signal_inputs $inst] {
        if {[ready_pure [$iterm getNet] $allowed]} {
            dict lappend boundary $name $iterm
        }
    }
}
if {[dict size $boundary] == 0} {
    error "ready_threshold: no net in ready's cone depends on the free count"
}
dict for {name pins} $boundary {
    if {![dict exists $own $name]} {
        error "ready_threshold: the free count enters $name, which also drives logic outside ready's cone, so no safe cut exists"
    }
}

# ----------------------------------------------------------------------------
# Functions at the cut
# ----------------------------------------------------------------------------

# Each cut gate is evaluated over every value of the count (all bits, also
# those that a net ignores), of the guards that its compare nets read and
# of its other input nets, which are taken as free. For each value of the
# guards and the other inputs the output must be constant or a threshold
# of the count at the old limits, and revision B moves every threshold by
# the same amount.
set ready_shift [expr {$ready_new - $ready_old}]
set ready_limits [list $ready_old [expr {$ready_old + 1}]]
set ready_values [expr {1 << $ready_count}]

# Values of NET for every count and guard pattern, count in the low bits
proc ready_table {net guards} {
    global ready_bits ready_values
    set table {}
    for {set pattern 0} {$pattern < (1 << [llength $guards])} {incr pattern} {
        set values [dict create]
        set index 0
        foreach guard $guards {
            dict set values $guard [expr {($pattern >> $index) & 1}]
            incr index
        }
        for {set count 0} {$count < $ready_values} {incr count} {
            set bit 0
            foreach name $ready_bits {
                dict set values $name [expr {($count >> $bit) & 1}]
                incr bit
            }
            lappend table [eco_evaluate $net $values]
        }
    }
    return $table
}

# A list of values over the count as {const V}, {below T}, {atleast T}, or
# {} if it is none of these
proc ready_shape {values} {
    set first [lindex $values 0]
    set change [lsearch -exact $values [expr {!$first}]]
    if {$change < 0} {
        return [list const $first]
    }
    if {[lsearch -exact [lrange $values $change end] $first] >= 0} {
        return {}
    }
    list [expr {$first ? "below" : "atleast"}] $change
}

proc ready_shape_value {shape count shift} {
    lassign $shape kind limit
    switch $kind {
        const   {return $limit}
        below   {return [expr {$count < $limit + $shift}]}
        atleast {return [expr {$count >= $limit + $shift}]}
    }
}

# A new compare is named by its limit, whether it is also held low by
# either guard, and its polarity.
proc ready_compare_value {compare count guard} {
    lassign $compare limit guarded kind
    set below [expr {$count < $limit && !($guarded && $guard)}]
    expr {$kind eq "below" ? $below : !$below}
}

proc ready_compare_name {compare} {
    lassign $compare limit guarded kind
    set name eco_ready_[expr {$kind eq "below" ? "below" : "atleast"}]$limit
    if {$guarded} {
        append name _idle
    }
    return $name
}

# Pin values of the gate for one count, guard and other-input pattern,
# with the compare pins taken from SOURCE (a table per pin, or a
# compare per pin to evaluate)
proc ready_pin_values {inst pins others source count guard_pattern other_pattern} {
    global ready_values
    set pairs {}
    foreach iterm [ready_signal_inputs $inst] {
        set pin [[$iterm getMTerm] getName]
        if {$iterm in $pins} {
            set entry [dict get $source $iterm]
            if {[lindex $entry 0] eq "table"} {
                lappend pairs $pin [lindex $entry 1 [expr {$guard_pattern * $ready_values + $count}]]
            } else {
                lappend pairs $pin [ready_compare_value [lindex $entry 1] $count [expr {$guard_pattern != 0}]]
            }
        } else {
            lappend pairs $pin [expr {($other_pattern >> [lsearch -exact $others [$iterm getNet]]) & 1}]
        }
    }
    return $pairs
}

set cuts {}
set found_limits {}
dict for {name pins} $boundary {
    set inst [dict get $cone $name]
    set master [[$inst getMaster] getName]
    set output [[eco_output $inst] getMTerm]
    set function [eco_function $master [$output getName]]

    # Guards read by the compare nets, and the gate's other input nets
    set guards {}
    foreach iterm $pins {
        foreach item [eco_support [$iterm getNet]] {
            if {$item in $ready_guards && $item ni $guards} {
                lappend guards $item
            }
        }
    }
    set others {}
    foreach iterm [ready_signal_inputs $inst] {
        if {$iterm ni $pins && [$iterm getNet] ni $others} {
            lappend others [$iterm getNet]
        }
    }
    set guard_patterns [expr {1 << [llength $guards]}]
    set other_patterns [expr {1 << [llength $others]}]
    if {$other_patterns > 256} {
        error "ready_threshold: $name has [llength $others] other inputs, too many to evaluate"
    }
    set tables [dict create]
    foreach iterm $pins {
        dict set tables $iterm [ready_table [$iterm getNet] $guards]
    }

    # Shape of the output over the count for every guard and other-input
    # pattern
    set source [dict create]
    foreach iterm $pins {
        dict set source $iterm [list table [dict get $tables $iterm]]
    }
    set shapes {}
    for {set other_pattern 0} {$other_pattern < $other_patterns} {incr other_pattern} {
        for {set guard_pattern 0} {$guard_pattern < $guard_patterns} {incr guard_pattern} {
            set values {}
            for {set count 0} {$count < $ready_values} {incr count} {
                lappend values [apply $function [ready_pin_values $inst $pins $others $source $count $guard_pattern $other_pattern]]
            }
            set shape [ready_shape $values]
            if {$shape eq {}} {
                error "ready_threshold: $name ($master) is no threshold of the free count for guard pattern $guard_pattern and input pattern $other_pattern"
            }
            if {[lindex $shape 0] ne "const"} {
                if {[lindex $shape 1] ni $ready_limits} {
                    error "ready_threshold: $name ($master) compares the free count with [lindex $shape 1], wanted one of $ready_limits"
                }
                if {[lindex $shape 1] ni $found_limits} {
                    lappend found_limits [lindex $shape 1]
                }
            }
            lappend shapes $shape
        }
    }
    if {[llength [lsearch -all -inline -not -index 0 $shapes const]] == 0} {
        error "ready_threshold: $name does not depend on the free count"
    }

    # A pin whose net alone is a compare at an old limit takes the moved
    # compare. The other compare pins are joined on one new compare, the
    # one under which the gate gives the moved function.
    set choices {}
    foreach limit $ready_limits {
        set new_limit [expr {$limit + $ready_shift}]
        foreach kind {below atleast} {
            lappend choices [list $new_limit 0 $kind]
            if {[lsort $guards] eq [lsort $ready_guards]} {
                lappend choices [list $new_limit 1 $kind]
            }
        }
    }
    set alone [dict create]
    set joined {}
    foreach iterm $pins {
        set table [dict get $tables $iterm]
        set moved {}
        set valid 1
        for {set guard_pattern 0} {$guard_pattern < $guard_patterns} {incr guard_pattern} {
            set shape [ready_shape [lrange $table [expr {$guard_pattern * $ready_values}] [expr {($guard_pattern + 1) * $ready_values - 1}]]]
            if {$shape eq {} || ([lindex $shape 0] ne "const" && [lindex $shape 1] ni $ready_limits)} {
                set valid 0
                break
            }
            for {set count 0} {$count < $ready_values} {incr count} {
                lappend moved [ready_shape_value $shape $count $ready_shift]
            }
        }
        set match {}
        if {$valid} {
            foreach compare $choices {
                set same 1
                for {set index 0} {$index < [llength $moved]} {incr index} {
                    set value [ready_compare_value $compare [expr {$index % $ready_values}] [expr {$index >= $ready_values}]]
                    if {$value != [lindex $moved $index]} {
                        set same 0
                        break
                    }
                }
                if {$same} {
                    set match $compare
                    break
                }
            }
        }
        if {$match ne {}} {
            dict set alone $iterm $match
        } else {
            lappend joined $iterm
        }
    }

    # The rewired gate must give the moved function for every pattern
    set accepted {}
    foreach compare [expr {[llength $joined] > 0 ? $choices : [list {}]}] {
        set trial [dict create]
        dict for {iterm choice} $alone {
            dict set trial $iterm [list compare $choice]
        }
        foreach iterm $joined {
            dict set trial $iterm [list compare $compare]
        }
        set same 1
        set index 0
        for {set other_pattern 0} {$other_pattern < $other_patterns && $same} {incr other_pattern} {
            for {set guard_pattern 0} {$guard_pattern < $guard_patterns && $same} {incr guard_pattern} {
                set shape [lindex $shapes $index]
                incr index
                for {set count 0} {$count < $ready_values} {incr count} {
                    set value [apply $function [ready_pin_values $inst $pins $others $trial $count $guard_pattern $other_pattern]]
                    if {$value != [ready_shape_value $shape $count $ready_shift]} {
                        set same 0
                        break
                    }
                }
            }
        }
        if {$same} {
            set accepted $trial
            break
        }
    }
    if {$accepted eq {}} {
        error "ready_threshold: no new compare on the pins of $name ($master) gives the moved function, so no safe cut exists"
    }
    dict for {iterm entry} $accepted {
        set compare [lindex $entry 1]
        puts "ready_threshold: $name/[[$iterm getMTerm] getName] on [[$iterm getNet] getName] takes [ready_compare_name $compare]"
        lappend cuts $iterm $compare
    }
}
if {[lsort -integer $found_limits] ne $ready_limits} {
    error "ready_threshold: compares found for [lsort -integer $found_limits], wanted $ready_limits"
}

# ----------------------------------------------------------------------------
# New compares from spares
# ----------------------------------------------------------------------------

# The gates below make "fewer than 10" and "fewer than 11", alone or with
# no guard set, which holds only for these values.
if {$ready_new != 10 || $ready_count != 10} {
    error "ready_threshold: the spare netlist is drawn for a threshold of 10 on a 10-bit count"
}

set near [eco_centroid [lmap {iterm compare} $cuts {eco_centre [$iterm getInst]}]]

# Inverted bits come straight from QN. A true bit 3 needs an inverter
# unless a copy of that polarity already runs nearby.
proc ready_bit {bit value near} {
    set flop [eco_register u_dispatcher.free_count\[$bit\]]
    set net [eco_signal $flop $value $near]
    if {$net eq {}} {
        set inverse [eco_signal $flop [expr {!$value}] $near]
        set net [eco_spare_gate {^INVx} $near [list A $inverse] eco_ready_count${bit}_[expr {$value ? "q" : "n"}] "ready count$bit"]
    }
    return $net
}

# Each part is built once and shared by the compares that need it
set ready_parts [dict create]
proc ready_part {name script} {
    global ready_parts
    if {![dict exists $ready_parts $name]} {
        dict set ready_parts $name [uplevel 1 $script]
    }
    dict get $ready_parts $name
}

proc ready_compare_net {compare near} {
    lassign $compare limit guarded kind
    foreach bit {0 1 2 3 4 5 6 7 8 9} {
        set n$bit [ready_part count${bit}_n [list ready_bit $bit 0 $near]]
    }
    set p3 [ready_part count3_q [list ready_bit 3 1 $near]]

    # Upper bits clear, and no guard set where the compare takes them
    set any45 [ready_part any45 [list eco_spare_gate {^NAND2x} $near [list A $n4 B $n5] eco_ready_any45 "ready upper"]]
    set any67 [ready_part any67 [list eco_spare_gate {^NAND2x} $near [list A $n6 B $n7] eco_ready_any67 "ready upper"]]
    set any89 [ready_part any89 [list eco_spare_gate {^NAND2x} $near [list A $n8 B $n9] eco_ready_any89 "ready upper"]]
    set low47 [ready_part low47 [list eco_spare_gate {^NOR2x} $near [list A $any45 B $any67] eco_ready_clear47 "ready upper"]]
    if {$guarded} {
        set idle_discard  [eco_signal [eco_register u_dispatcher.discard] 0 $near]
        set idle_rollback [eco_signal [eco_register u_retire_unit.rollback_q] 0 $near]
        set guard [ready_part guard [list eco_spare_gate {^NAND2x} $near [list A $idle_discard B $idle_rollback] eco_ready_guard "ready guard"]]
        set low89 [ready_part low89_idle [list eco_spare_gate {^NOR2x} $near [list A $any89 B $guard] eco_ready_clear89_idle "ready upper"]]
        set above [ready_part above_idle [list eco_spare_gate {^NAND2x} $near [list A $low47 B $low89] eco_ready_above15_idle "ready upper"]]
        set suffix _idle
    } else {
        # A NOR2 with both inputs on one net serves as the inverter
        set low89 [ready_part low89 [list eco_spare_gate {^NOR2x} $near [list A $any89 B $any89] eco_ready_clear89 "ready upper"]]
        set above [ready_part above [list eco_spare_gate {^NAND2x} $near [list A $low47 B $low89] eco_ready_above15 "ready upper"]]
        set suffix {}
    }

    # Below 10: not (bit 3 and (bit 2 or bit 1))
    # Below 11: not (bit 3 and (bit 2 or (bit 1 and bit 0)))
    if {$limit == 10} {
        set low [ready_part any12 [list eco_spare_gate {^NAND2x} $near [list A $n2 B $n1] eco_ready_any12 "ready below 10"]]
    } else {
        set low [ready_part any012 [list eco_spare_gate {^OAI21x} $near [list A1 $n1 A2 $n0 B $n2] eco_ready_any012 "ready below 11"]]
    }
    set below [ready_part below$limit$suffix [list eco_spare_gate {^AOI21x} $near [list A1 $p3 A2 $low B $above] eco_ready_below$limit$suffix "ready below $limit"]]
    if {$kind eq "below"} {
        return $below
    }
    ready_part atleast$limit$suffix [list eco_spare_gate {^INVx} $near [list A $below] [ready_compare_name $compare] "ready from $limit"]
}

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

foreach {iterm compare} $cuts {
    set net [ready_compare_net $compare $near]
    puts "ready_threshold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [[$iterm getNet] getName] to [$net getName]"
    eco_connect $iterm $net
}
