# ============================================================================
# timeout_status.tcl : sticky timeout bit, read as ROLLBACK bit 8
# ============================================================================

# The cause code that the rollback loads is taken from the D pins of the
# held cause flops, which carry it while rollback_q is high. CAUSE_TIMEOUT
# is 13 (1101).
set cause_flops {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend cause_flops [eco_register u_retire_unit.last_cause\[$bit\]]
}
set cause_inputs [lmap flop $cause_flops {[eco_pin $flop D] getNet}]
set cause_near   [eco_centroid [lmap flop $cause_flops {eco_centre $flop}]]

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

set status_flop [eco_take {^SDFHx1_} $cause_near "status flop" timeout_flop_refusal]
set status_q    [[eco_pin $status_flop QN] getNet]

# ----------------------------------------------------------------------------
# Next state
# ----------------------------------------------------------------------------

# last_timeout <= !rst_n ? 0 : rollback_q ? (cause == 13) : last_timeout
#
# The cause D pins are the last nets of the checker multiplexer, and only
# their true polarity runs near the flops. Bits 3 and 2 arrive last, so
# they pass two gates and bit 1 three:
#   select = ~(cause3 & cause2) | ~(cause0 & rollback & ~cause1)
#   keep   = ~(~rollback & rst_n & last_timeout)
#   D      = ~(select & keep)
# With rst_n low the cause D pins are 0, so the bit clears. Bit 3 takes
# the NAND2's B pin and the NAND2 the OAI21's A2 pin, which was 3 ps
# faster than the other order.
set rollback_flop [eco_register u_retire_unit.rollback_q]
set reset_flop    [eco_register u_core_reset.second_n]
set holding       [eco_signal $rollback_flop 0 $cause_near]
set in_reset      [eco_signal $reset_flop 0 $cause_near]
if {$holding eq {} || $in_reset eq {}} {
    error "timeout_status: no complement of rollback_q or of the core reset"
}
lassign $cause_inputs cause0 cause1 cause2 cause3

set upper   [eco_spare_gate {^NAND2x} $cause_near [list A $cause2 B $cause3] eco_status_upper_n "status decode"]
set taking  [eco_spare_gate {^NOR2x} $cause_near [list A $holding B $cause1] eco_status_taking "status decode"]
set lower   [eco_spare_gate {^NAND2x} $cause_near [list A $cause0 B $taking] eco_status_lower_n "status decode"]
set held    [eco_spare_gate {^NOR2x} $cause_near [list A $in_reset B $status_q] eco_status_held "status hold"]
set keep    [eco_spare_gate {^NAND2x} $cause_near [list A $holding B $held] eco_status_keep "status hold"]
set next    [eco_spare_gate {^OAI21x} $cause_near [list A1 $lower A2 $upper B $keep] eco_status_next "status select"]
eco_connect [eco_pin $status_flop D] $next

# The flop takes the patched RTL's register name, with the kind suffix
# that synthesis gives its neighbours of the same reset and enable.
set cause_name [[lindex $cause_flops 0] getName]
set status_name "u_retire_unit.last_timeout[string range $cause_name [string first "\$" $cause_name] end]"
if {[$::eco_block findInst $status_name] ne "NULL"} {
    error "timeout_status: $status_name exists already"
}
puts "timeout_status: [$status_flop getName] becomes $status_name"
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

set status_value [eco_spare_gate {^INVx} $data_near [list A $status_q] eco_status_value "read bit 8"]
set reading     [eco_spare_gate {^NOR2x} $data_near [list A $not_ready B $not_select] eco_status_read "read bit 8"]
set data_next_n [eco_spare_gate {^AOI21x} $data_near [list A1 $reading A2 $status_value B $data_old] eco_status_data_n "read bit 8"]
set data_next   [eco_spare_gate {^INVx} $data_near [list A $data_next_n] eco_status_data "read bit 8"]
eco_connect $data_pin $data_next
