# ============================================================================
# eco_common.tcl : spare lookup, rewiring and cone queries for the respin
# ============================================================================

set ::eco_block [ord::get_db_block]
set ::eco_dbu   [$::eco_block getDbUnitsPerMicron]
set ::eco_used  {}
set ::eco_nets  {}
set ::eco_log   {}
set ::eco_renamed {}

# ----------------------------------------------------------------------------
# Registers by RTL name
# ----------------------------------------------------------------------------

# Synthesis names each flop after its register and appends a $ suffix that
# tells its kind, so the name up to the $ is the RTL register bit. The
# database keeps the bit's brackets escaped.
proc eco_register_name {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set dollar [string first "\$" $name]
    if {$dollar < 0} {
        return $name
    }
    string range $name 0 [expr {$dollar - 1}]
}

set ::eco_registers [dict create]
foreach inst [$::eco_block getInsts] {
    if {[[$inst getMaster] isSequential] && [string first "\$" [$inst getName]] > 0} {
        dict set ::eco_registers [eco_register_name $inst] $inst
    }
}

proc eco_register {name} {
    if {![dict exists $::eco_registers $name]} {
        error "eco: no register $name in [$::eco_block getName]"
    }
    return [dict get $::eco_registers $name]
}

proc eco_pin {inst name} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $name"
    }
    return $iterm
}

proc eco_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return {}
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc eco_um {dbu} {
    expr {double($dbu) / $::eco_dbu}
}

proc eco_distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc eco_centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# ----------------------------------------------------------------------------
# Copies of a register's value
# ----------------------------------------------------------------------------

# The flops have only QN. The buffers and inverters behind it carry copies
# of either polarity, listed as the net and whether it is inverted from QN.
proc eco_copies {inst} {
    set start [[eco_pin $inst QN] getNet]
    set copies [list [list $start 0]]
    set queue  [list [list $start 0]]
    while {[llength $queue] > 0} {
        set queue [lassign $queue item]
        lassign $item net inverted
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[regexp {^(BUF|HB)} $master]} {
                set flip 0
            } elseif {[regexp {^INV} $master]} {
                set flip 1
            } else {
                continue
            }
            set out [[eco_output $load] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set entry [list $out [expr {$inverted ^ $flip}]]
            lappend copies $entry
            lappend queue $entry
        }
    }
    return $copies
}

proc eco_net_distance {net near} {
    set best Inf
    foreach iterm [$net getITerms] {
        set best [expr {min($best, [eco_distance [eco_centre [$iterm getInst]] $near])}]
    }
    return $best
}

# VALUE 1 asks for the register's value and 0 for its complement. The copy
# with a pin nearest to NEAR is taken, so that a tap does not cross the die
# where a buffered copy already runs beside the gate. Returns {} if no copy
# of that polarity exists.
proc eco_signal {inst value near} {
    set best {}
    set best_distance Inf
    foreach copy [eco_copies $inst] {
        lassign $copy net inverted
        # QN is the complement of the value, so an odd count of inverters
        # behind it carries the value itself.
        if {$inverted != $value} {
            continue
        }
        set distance [eco_net_distance $net $near]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is found by its wiring: every signal input of it is on a tie
# net, and its output drives nothing, or (for a flop) only scan inputs.
proc eco_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [eco_driver $net]
    expr {$driver ne {} && [regexp {^TIE(HI|LO)} [[[$driver getInst] getMaster] getName]]}
}

proc eco_is_spare {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} {
        return 0
    }
    set flop [$master isSequential]
    set inputs 0
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        set pin [$mterm getName]
        if {[$iterm getIoType] eq "INPUT"} {
            if {$flop && $pin in {CLK SE SI}} {
                continue
            }
            if {![eco_tie_net $net]} {
                return 0
            }
            incr inputs
        } elseif {$net ne "NULL"} {
            foreach load [$net getITerms] {
                if {[$load getIoType] ne "INPUT"} {
                    continue
                }
                if {!$flop || [[$load getMTerm] getName] ne "SI"} {
                    return 0
                }
            }
        }
    }
    expr {$inputs > 0}
}

set ::eco_spares {}
foreach inst [$::eco_block getInsts] {
    if {[eco_is_spare $inst]} {
        lappend ::eco_spares $inst
    }
}
puts "eco: [llength $::eco_spares] spare cells found"

# The free spare of a master matching PATTERN nearest to NEAR, within
# REACH, as a list of the instance and its distance, or {} if none. ACCEPT,
# if given, is a command that returns why a candidate cannot serve, or
# nothing if it can. The reasons for the candidates passed over are added
# to the list that REFUSED names.
proc eco_nearest {pattern near reach accept refused} {
    upvar 1 $refused reasons
    set candidates {}
    foreach inst $::eco_spares {
        if {$inst in $::eco_used || ![regexp $pattern [[$inst getMaster] getName]]} {
            continue
        }
        set distance [eco_distance [eco_centre $inst] $near]
        if {$distance <= $reach} {
            lappend candidates [list $inst $distance]
        }
    }
    foreach candidate [lsort -real -index 1 $candidates] {
        set inst [lindex $candidate 0]
        if {$accept ne {}} {
            set reason [{*}$accept $inst]
            if {$reason ne {}} {
                lappend reasons "[$inst getName] ($reason)"
                continue
            }
        }
        return $candidate
    }
    return {}
}

proc eco_claim {candidate near purpose {form {}}} {
    lassign $candidate inst distance
    lappend ::eco_used $inst
    set master [[$inst getMaster] getName]
    if {$form ne {}} {
        append master " as $form"
    }
    lappend ::eco_log [format "%-16s %-30s %-32s %7.1f um from (%.1f, %.1f)" $purpose \
        $master [$inst getName] [eco_um $distance] [eco_um [lindex $near 0]] [eco_um [lindex $near 1]]]
    return $inst
}

proc eco_take {pattern near purpose {accept {}}} {
    set refused {}
    set candidate [eco_nearest $pattern $near Inf $accept refused]
    if {$candidate eq {}} {
        error "eco: no free spare matching $pattern for $purpose, refused: [join $refused {, }]"
    }
    eco_claim $candidate $near $purpose
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

proc eco_touch {net} {
    if {$net ne "NULL" && $net ni $::eco_nets} {
        lappend ::eco_nets $net
    }
}

# Moves one pin to NET. The spares and their tie nets are held against
# repair, and odb refuses to change a held instance or net, so the hold is
# lifted for the edit and put back.
proc eco_connect {iterm net} {
    set inst [$iterm getInst]
    set old  [$iterm getNet]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_held
        eco_touch $old
    }
    $iterm connect $net
    $inst setDoNotTouch $held
    eco_touch $net
}

proc eco_new_net {name} {
    if {[$::eco_block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    set net [odb::dbNet_create $::eco_block $name]
    eco_touch $net
    return $net
}

# Wires a spare gate: PINS is a list of pin and net pairs, and the output
# goes to a new net called NAME. Inputs left out keep their ties, which
# hold them at the value that takes them out of the function.
proc eco_gate {inst pins name} {
    foreach {pin net} $pins {
        eco_connect [eco_pin $inst $pin] $net
    }
    set out [eco_new_net $name]
    eco_connect [eco_output $inst] $out
    return $out
}

# A gate may stand in for a simpler one when its other inputs are tied to
# the value that takes them out of the function, as the spare plan ties
# them: an AOI21 with B low is a NAND2, an OAI21 with B high a NOR2, a
# NAND2 with B high an inverter. Each form lists the master, the pins that
# take the simpler gate's inputs and the ties that the others must have.
set ::eco_forms {
    ^NAND2x {{^AOI21x {A A1 B A2} {B 0}} {^AOI22x {A A1 B A2} {B1 0 B2 0}}}
    ^NOR2x  {{^OAI21x {A A1 B A2} {B 1}} {^OAI22x {A A1 B A2} {B1 1 B2 1}}}
    ^INVx   {{^NAND2x {A A} {B 1}} {^NOR2x {A A} {B 0}}}
}

# Spares of the gate's own kind are taken first within the reach of a
# respin site cluster, then stand-ins there, then the nearest of either.
set ::eco_reach [expr {25.0 * $::eco_dbu}]

proc eco_tied {ties inst} {
    foreach {pin value} $ties {
        set net [[eco_pin $inst $pin] getNet]
        set driver [expr {$net eq "NULL" ? {} : [eco_driver $net]}]
        set want [expr {$value ? "TIEHI" : "TIELO"}]
        if {$driver eq {} || ![string match $want* [[[$driver getInst] getMaster] getName]]} {
            return "$pin is not tied [expr {$value ? "high" : "low"}]"
        }
    }
    return {}
}

# Takes the spare for a gate of PATTERN nearest to NEAR and wires it.
proc eco_spare_gate {pattern near pins name purpose} {
    set forms [list [list $pattern {} {}]]
    if {[dict exists $::eco_forms $pattern]} {
        lappend forms {*}[dict get $::eco_forms $pattern]
    }
    set refused {}
    foreach reach [list $::eco_reach Inf] {
        foreach form $forms {
            lassign $form form_pattern map ties
            set candidate [eco_nearest $form_pattern $near $reach [list eco_tied $ties] refused]
            if {$candidate eq {}} {
                continue
            }
            set inst [eco_claim $candidate $near $purpose [expr {$map eq {} ? {} : [string trim $pattern ^x]}]]
            set wired {}
            foreach {pin net} $pins {
                lappend wired [expr {$map eq {} ? $pin : [dict get $map $pin]}] $net
            }
            return [eco_gate $inst $wired $name]
        }
    }
    error "eco: no free spare for a $pattern gate ($purpose), refused: [join $refused {, }]"
}

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------

# Gates in the fan-in of NET up to the registers and ports
proc eco_fanin {net} {
    set gates [dict create]
    set queue [list $net]
    set seen  [dict create]
    while {[llength $queue] > 0} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getName]]} {
            continue
        }
        dict set seen [$current getName] 1
        set driver [eco_driver $current]
        if {$driver eq {}} {
            continue
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
            continue
        }
        dict set gates [$inst getName] $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                lappend queue [$iterm getNet]
            }
        }
    }
    return $gates
}

# Registers (by RTL name) and ports that NET depends on, kept per net
proc eco_support {net} {
    set key [$net getName]
    if {[info exists ::eco_support_memo($key)]} {
        return $::eco_support_memo($key)
    }
    set ::eco_support_memo($key) {}
    set driver [eco_driver $net]
    if {$driver eq {}} {
        set result [list "port:$key"]
    } else {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            set result [list [eco_register_name $inst]]
        } elseif {[regexp {^TIE} [$master getName]]} {
            set result {}
        } else {
            set result {}
            foreach iterm [$inst getITerms] {
                if {[$iterm getIoType] eq "INPUT" && [$iterm getNet] ne "NULL"} {
                    lappend result {*}[eco_support [$iterm getNet]]
                }
            }
            set result [lsort -unique $result]
        }
    }
    set ::eco_support_memo($key) $result
    return $result
}

# Liberty function of a cell output, as a lambda over its pins' values
proc eco_function {master pin} {
    set key $master/$pin
    if {![info exists ::eco_functions($key)]} {
        set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
        if {$lib_pin eq {}} {
            error "eco: no Liberty pin $master/$pin"
        }
        set text [get_property $lib_pin function]
        if {$text eq {}} {
            error "eco: $master/$pin has no function"
        }
        set body [regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $text {$v(\1)}]
        set body [string map {* && + || ^ ^} $body]
        set ::eco_functions($key) [list pairs "array set v \$pairs\nexpr {$body}"]
    }
    return $::eco_functions($key)
}

# Evaluates NET for one assignment of its support (a dict from register
# name to 0 or 1), from the Liberty functions of the gates in between.
proc eco_evaluate {net values} {
    set driver [eco_driver $net]
    if {$driver eq {}} {
        error "eco: [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
        set value [dict get $values [eco_register_name $inst]]
        if {[[$driver getMTerm] getName] eq "QN"} {
            return [expr {!$value}]
        }
        return $value
    }
    if {[regexp {^TIEHI} [$master getName]]} {
        return 1
    }
    if {[regexp {^TIELO} [$master getName]]} {
        return 0
    }
    array set v {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            set v([[$iterm getMTerm] getName]) [eco_evaluate [$iterm getNet] $values]
        }
    }
    apply [eco_function [$master getName] [[$driver getMTerm] getName]] [array get v]
}
