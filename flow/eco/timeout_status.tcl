# ============================================================================
# timeout_status.tcl : sticky timeout bit, read as ROLLBACK bit 8
# ============================================================================

# The cause code that the rollback loads is taken from the nets that drive
# the held cause flops' D pins, which carry it while rollback_q is high.
# CAUSE_TIMEOUT is 13 (1101).
set cause_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend cause_flops [eco_register u_retire_unit.last_cause\[$bit\]]
}
set cause_inputs [lmap flop $cause_flops {[eco_pin $flop D] getNet}]

# ----------------------------------------------------------------------------
# Cause bits
# ----------------------------------------------------------------------------

# The checker multiplexer ends in the channel beside the tiles, and repair
# buffered each cause bit from there to its flop, about 200 um. Each bit is
# taken at the start of that chain of buffers and inverters, in true
# polarity, so the decode is made where the bits are ready.
proc timeout_chain {net} {
    set chain [list [list $net 0]]
    set inverted 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [eco_driver $net]
        if {$driver eq {}} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set flip 0
        } elseif {[regexp {^INV} $master]} {
            set flip 1
        } else {
            break
        }
        set net [[lindex [lmap iterm [[$driver getInst] getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set iterm
        }] 0] getNet]
        set inverted [expr {$inverted ^ $flip}]
        lappend chain [list $net $inverted]
    }
    return $chain
}

proc timeout_earliest {net} {
    set earliest $net
    foreach link [timeout_chain $net] {
        lassign $link copy inverted
        if {!$inverted} {
            set earliest $copy
        }
    }
    return $earliest
}

# Where the bit's last gate also holds the flop and clears it in reset, the
# input that alone gives the bit while rollback_q and rst_n are high is
# taken instead. Its side inputs may depend only on those two and on the
# cause flop itself, and the gate is evaluated from its Liberty function
# over all their values. Returns {} where no input qualifies.
proc timeout_rollback_input {net flop} {
    set driver [eco_driver $net]
    if {$driver eq {}} {
        return {}
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    if {[[$gate getMaster] isSequential] || [regexp {^(BUF|HB|INV|TIE)} $master]} {
        return {}
    }
    set held_pattern "^(u_retire_unit\\.rollback_q|u_core_reset\\.second_n|[string map {. \\. [ \\[ ] \\]} [eco_register_name $flop]])\$"
    set inputs {}
    foreach iterm [$gate getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
            lappend inputs [list [[$iterm getMTerm] getName] [$iterm getNet]]
        }
    }
    set function [eco_function $master [[$driver getMTerm] getName]]
    foreach candidate $inputs {
        lassign $candidate pin source
        set sides [lsearch -all -inline -not -exact $inputs $candidate]
        set support {}
        foreach side $sides {
            lappend support {*}[eco_support [lindex $side 1]]
        }
        set support [lsort -unique $support]
        if {[llength [lsearch -all -inline -not -regexp $support $held_pattern]] > 0} {
            continue
        }
        set good 1
        set free [lsearch -all -inline -not -regexp $support {^(u_retire_unit\.rollback_q|u_core_reset\.second_n)$}]
        for {set pattern 0} {$pattern < (1 << [llength $free])} {incr pattern} {
            set values [dict create u_retire_unit.rollback_q 1 u_core_reset.second_n 1]
            for {set index 0} {$index < [llength $free]} {incr index} {
                dict set values [lindex $free $index] [expr {($pattern >> $index) & 1}]
            }
            set pins {}
            foreach side $sides {
                lappend pins [lindex $side 0] [eco_evaluate [lindex $side 1] $values]
            }
            foreach value {0 1} {
                if {[apply $function [concat $pins [list $pin $value]]] != $value} {
                    set good 0
                }
            }
        }
        if {$good} {
            return $source
        }
    }
    return {}
}
# ----------------------------------------------------------------------------
# Spare flop
# ----------------------------------------------------------------------------

# The flop must hang on a leaf of clk (no clock gate between it and the
# port) and sit in a scan chain already.
proc timeout_clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver [eco_driver $net]
        if {$driver eq {}} {
            return {}
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CLKBUF|HB|INV)} [[$inst getMaster] getName]]} {
            return "gated by [$inst getName]"
        }
        set net [[lindex [lmap iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "INPUT" || [[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
            set iterm
        }] 0] getNet]
    }
    return {}
}

proc timeout_flop_refusal {inst} {
    set root [timeout_clock_root [[eco_pin $inst CLK] getNet]]
    if {$root ne "clk"} {
        return "not on a clk leaf: $root"
    }
    set scan_in [[eco_pin $inst SI] getNet]
    if {$scan_in eq "NULL" || [eco_driver $scan_in] eq {}} {
        return "scan input open"
    }
    set output [[eco_pin $inst QN] getNet]
    if {$output eq "NULL"} {
        return "no output net"
    }
    set chained [llength [$output getBTerms]]
    foreach iterm [$output getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getName] eq "SI"} {
            incr chained
        }
    }
    if {!$chained} {
        return "output drives no scan input"
    }
    return {}
}

# Bits 3 to 1 from the start of their chains, and bit 0 from the input of
# its last gate that carries the rollback's value, where there is one
lassign $cause_inputs cause0 cause1 cause2 cause3
set bit3 [timeout_earliest $cause3]
set bit2 [timeout_earliest $cause2]
set bit1 [timeout_earliest $cause1]
set bit0 [timeout_earliest $cause0]
set bit0_rollback [timeout_rollback_input $bit0 [lindex $cause_flops 0]]
if {$bit0_rollback ne {}} {
    set bit0 $bit0_rollback
}
proc timeout_source {net} {
    eco_centre [[eco_driver $net] getInst]
}
set decode_near [eco_centroid [lmap net [list $bit3 $bit2 $bit1 $bit0] {timeout_source $net}]]
puts "timeout_status: cause bits [lmap net [list $bit3 $bit2 $bit1 $bit0] {$net getName}],\
    centred at ([format %.1f [eco_um [lindex $decode_near 0]]], [format %.1f [eco_um [lindex $decode_near 1]]])"

set status_flop [eco_take {^SDFHx1_} $decode_near "status flop" timeout_flop_refusal]
set status_q    [[eco_pin $status_flop QN] getNet]
set flop_near   [eco_centre $status_flop]

# ----------------------------------------------------------------------------
# Next state
# ----------------------------------------------------------------------------

# last_timeout <= !rst_n ? 0 : rollback_q ? (cause == 13) : last_timeout
#
#   upper = ~(cause3 & cause2)
#   lower = ~(cause0 & rollback & ~cause1)
#   keep  = ~(~rollback & rst_n & last_timeout)
#   D     = ~((upper | lower) & keep)
#
# The decode stands beside the flop, between the cause bits' drivers, so
# that the multiplexer's own gates drive the long wires and no spare x1
# gate drives far. Bit 0 taken at its last gate is already 0 without a
# rollback, so lower then needs no copy of rollback_q. With rst_n low the
# cause bits are 0, so the bit clears. The latest bits take the NAND2s'
# B pins.
set rollback_flop [eco_register u_retire_unit.rollback_q]
set reset_flop    [eco_register u_core_reset.second_n]
set rollback      [eco_signal $rollback_flop 1 $flop_near]
set in_reset      [eco_signal $reset_flop 0 $flop_near]
if {$rollback eq {} || $in_reset eq {}} {
    error "timeout_status: no copy of rollback_q or of the core reset's complement"
}
set holding [eco_spare_gate {^INVx} $flop_near [list A $rollback] eco_status_holding "status hold"]

set upper  [eco_spare_gate {^NAND2x} $flop_near [list A $bit2 B $bit3] eco_status_upper_n "status decode"]
if {$bit0_rollback ne {}} {
    set bit1_n [eco_spare_gate {^INVx} $flop_near [list A $bit1] eco_status_cause1_n "status decode"]
} else {
    set bit1_n [eco_spare_gate {^NOR2x} $flop_near [list A $holding B $bit1] eco_status_taking "status decode"]
}
set lower  [eco_spare_gate {^NAND2x} $flop_near [list A $bit1_n B $bit0] eco_status_lower_n "status decode"]
set held   [eco_spare_gate {^NOR2x} $flop_near [list A $in_reset B $status_q] eco_status_held "status hold"]
set keep   [eco_spare_gate {^NAND2x} $flop_near [list A $holding B $held] eco_status_keep "status hold"]
set next   [eco_spare_gate {^OAI21x} $flop_near [list A1 $lower A2 $upper B $keep] eco_status_next "status select"]
eco_connect [eco_pin $status_flop D] $next

# The flop takes the patched RTL's register name, with the kind suffix
# that synthesis gives its neighbours of the same reset and enable.
set cause_name [[lindex $cause_flops 0] getName]
set status_name "u_retire_unit.last_timeout[string range $cause_name [string first "\$" $cause_name] end]"
if {[$::eco_block findInst $status_name] ne "NULL"} {
    error "timeout_status: $status_name exists already"
}
puts "timeout_status: [$status_flop getName] becomes $status_name"
lappend ::eco_renamed [$status_flop getName] $status_name
$status_flop rename $status_name
dict set ::eco_registers u_retire_unit.last_timeout $status_flop
$status_q rename eco_status_last_timeout_n

# ----------------------------------------------------------------------------
# Read path
# ----------------------------------------------------------------------------

# lite_rdata[8] loads read_value[8] while lite_arready is high and holds
# otherwise, so ORing (lite_arready & read_select[5] & last_timeout) into
# its D adds the bit to the ROLLBACK read alone.
set data_flop  [eco_register u_lite_regs.lite_rdata\[8\]]
set data_pin   [eco_pin $data_flop D]
set data_old   [$data_pin getNet]
set data_near  [eco_centre $data_flop]
set not_ready  [eco_signal [eco_register u_lite_regs.lite_arready] 0 $data_near]
set not_select [eco_signal [eco_register u_lite_regs.read_select\[5\]] 0 $data_near]

# The flop may stand in the channel, so a spare buffer drives its value
# to the read path.
set status_far   [eco_spare_gate {^BUFx} $flop_near [list A $status_q] eco_status_far_n "read bit 8"]
set status_value [eco_spare_gate {^INVx} $data_near [list A $status_far] eco_status_value "read bit 8"]
set reading     [eco_spare_gate {^NOR2x} $data_near [list A $not_ready B $not_select] eco_status_read "read bit 8"]
set data_next_n [eco_spare_gate {^AOI21x} $data_near [list A1 $reading A2 $status_value B $data_old] eco_status_data_n "read bit 8"]
set data_next   [eco_spare_gate {^INVx} $data_near [list A $data_next_n] eco_status_data "read bit 8"]
eco_connect $data_pin $data_next
