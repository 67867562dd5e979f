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

# A compare is the last net of ready's own gates that depends on nothing
# but the free count and the guards. Its loads mix in the record decode.
proc ready_inside {support allowed} {
    foreach item $support {
        if {$item ni $allowed} {
            return 0
        }
    }
    return 1
}

set allowed  [concat $ready_bits $ready_guards]
set compares {}
dict for {name inst} $own {
    set net [[eco_output $inst] getNet]
    set support [eco_support $net]
    if {![ready_inside $support $allowed] || [llength [lsearch -all -inline $support u_dispatcher.free_count*]] == 0} {
        continue
    }
    set last 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set load [$iterm getInst]
        if {$load eq $ready_flop || ![ready_inside [eco_support [[eco_output $load] getNet]] $allowed]} {
            set last 1
        }
    }
    if {$last} {
        lappend compares $net
    }
}

# Each compare must be "no guard set and fewer than T free" for some T,
# which is checked on every value of its support.
proc ready_threshold_of {net bits guards} {
    # Every bit of the count is varied, also one that the net ignores, or
    # "fewer than 10" could not be told from "fewer than 9".
    set inputs [lsort -unique [concat [eco_support $net] $bits $guards]]
    set table {}
    for {set pattern 0} {$pattern < (1 << [llength $inputs])} {incr pattern} {
        set values [dict create]
        set index 0
        foreach item $inputs {
            dict set values $item [expr {($pattern >> $index) & 1}]
            incr index
        }
        set count 0
        set bit 0
        foreach name $bits {
            if {[dict exists $values $name]} {
                incr count [expr {[dict get $values $name] << $bit}]
            }
            incr bit
        }
        set guard 0
        foreach name $guards {
            if {[dict exists $values $name] && [dict get $values $name]} {
                set guard 1
            }
        }
        lappend table $count $guard [eco_evaluate $net $values]
    }
    for {set limit 1} {$limit <= 64} {incr limit} {
        set match 1
        foreach {count guard value} $table {
            if {$value != (!$guard && $count < $limit)} {
                set match 0
                break
            }
        }
        if {$match} {
            return $limit
        }
    }
    error "ready_threshold: [$net getName] is no compare of the free count"
}

set targets [dict create]
foreach net $compares {
    set support [eco_support $net]
    foreach guard $ready_guards {
        if {$guard ni $support} {
            error "ready_threshold: compare [$net getName] lacks guard $guard"
        }
    }
    set limit [ready_threshold_of $net $ready_bits $ready_guards]
    puts "ready_threshold: [$net getName] is (free count < $limit) with no rollback or discard"
    dict lappend targets $limit $net
}
if {[lsort -integer [dict keys $targets]] ne [list $ready_old [expr {$ready_old + 1}]]} {
    error "ready_threshold: compares found for [dict keys $targets], wanted $ready_old and [expr {$ready_old + 1}]"
}

# ----------------------------------------------------------------------------
# New compares from spares
# ----------------------------------------------------------------------------

# The gates below make "fewer than 10" and "fewer than 11" (with no guard
# set), which holds only for these values.
if {$ready_new != 10 || $ready_count != 10} {
    error "ready_threshold: the spare netlist is drawn for a threshold of 10 on a 10-bit count"
}

set cut_pins {}
dict for {limit nets} $targets {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                lappend cut_pins $iterm
            }
        }
    }
}
set near [eco_centroid [lmap iterm $cut_pins {eco_centre [$iterm getInst]}]]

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

set n0 [ready_bit 0 0 $near]
set n1 [ready_bit 1 0 $near]
set n2 [ready_bit 2 0 $near]
set n3 [ready_bit 3 0 $near]
set p3 [ready_bit 3 1 $near]
set n4 [ready_bit 4 0 $near]
set n5 [ready_bit 5 0 $near]
set n6 [ready_bit 6 0 $near]
set n7 [ready_bit 7 0 $near]
set n8 [ready_bit 8 0 $near]
set n9 [ready_bit 9 0 $near]
set idle_discard  [eco_signal [eco_register u_dispatcher.discard] 0 $near]
set idle_rollback [eco_signal [eco_register u_retire_unit.rollback_q] 0 $near]

# Upper bits clear and no guard set
set any45   [eco_spare_gate {^NAND2x} $near [list A $n4 B $n5] eco_ready_any45 "ready upper"]
set any67   [eco_spare_gate {^NAND2x} $near [list A $n6 B $n7] eco_ready_any67 "ready upper"]
set any89   [eco_spare_gate {^NAND2x} $near [list A $n8 B $n9] eco_ready_any89 "ready upper"]
set guarded [eco_spare_gate {^NAND2x} $near [list A $idle_discard B $idle_rollback] eco_ready_guard "ready guard"]
set low47   [eco_spare_gate {^NOR2x} $near [list A $any45 B $any67] eco_ready_clear47 "ready upper"]
set low89   [eco_spare_gate {^NOR2x} $near [list A $any89 B $guarded] eco_ready_clear89 "ready upper"]
set above   [eco_spare_gate {^NAND2x} $near [list A $low47 B $low89] eco_ready_above15 "ready upper"]

# Below 10: not (bit 3 and (bit 2 or bit 1))
set any12   [eco_spare_gate {^NAND2x} $near [list A $n2 B $n1] eco_ready_any12 "ready below 10"]
set below10 [eco_spare_gate {^AOI21x} $near [list A1 $p3 A2 $any12 B $above] eco_ready_below10 "ready below 10"]

# Below 11: not (bit 3 and (bit 2 or (bit 1 and bit 0)))
set any012  [eco_spare_gate {^OAI21x} $near [list A1 $n1 A2 $n0 B $n2] eco_ready_any012 "ready below 11"]
set below11 [eco_spare_gate {^AOI21x} $near [list A1 $p3 A2 $any012 B $above] eco_ready_below11 "ready below 11"]

# ----------------------------------------------------------------------------
# Cut
# ----------------------------------------------------------------------------

set replacement [dict create $ready_old $below10 [expr {$ready_old + 1}] $below11]
dict for {limit nets} $targets {
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "INPUT"} {
                puts "ready_threshold: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moves from [$net getName] to [[dict get $replacement $limit] getName]"
                eco_connect $iterm [dict get $replacement $limit]
            }
        }
    }
}
