# ============================================================================
# spine_buffers.tcl : band-to-band nets turned through the spine
# ============================================================================

# Inside a partition the SRAM columns block M1 to M4 and M5 runs north and
# south, so a net can pass from one band to another only through the spine.
# The global router draws such a net straight across the columns and does
# not find the way round. Each net with loads in more than one band gets a
# buffer in the spine at the head of each band that its driver is not in,
# which takes that band's loads: the net between bands then lies in the
# spine, and each band's part runs north and south inside the band.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Columns, bands and spine
# ----------------------------------------------------------------------------

# A column is an x span that macros cover for over half the core height.
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set edges [lsort -integer -unique [concat {*}[lmap span $spans { lrange $span 0 1 }]]]
set columns {}
set column_low  [$core yMax]
set column_high [$core yMin]
foreach x0 [lrange $edges 0 end-1] x1 [lrange $edges 1 end] {
    set covered 0
    set middle [expr {($x0 + $x1) / 2}]
    foreach span $spans {
        lassign $span a b c d
        if {$a <= $middle && $middle <= $b} {
            incr covered [expr {$d - $c}]
            set column_low  [expr {min($column_low, $c)}]
            set column_high [expr {max($column_high, $d)}]
        }
    }
    if {$covered > [$core dy] / 2} {
        lappend columns [list $x0 $x1]
    }
}

# Bands are the x spans between columns; the spine is the height that the
# columns leave, south or north of them.
set bands {}
set start [$core xMin]
foreach column [lsort -integer -index 0 $columns] {
    lassign $column x0 x1
    if {$x0 > $start} {
        lappend bands [list $start $x0]
    }
    set start [expr {max($start, $x1)}]
}
if {$start < [$core xMax]} {
    lappend bands [list $start [$core xMax]]
}
if {$column_low - [$core yMin] > [$core yMax] - $column_high} {
    set spine_y [expr {$column_low - round(1.0 * $dbu)}]
} else {
    set spine_y [expr {$column_high + round(1.0 * $dbu)}]
}

proc spine_band {x} {
    set index 0
    foreach band $::spine_bands {
        lassign $band x0 x1
        if {$x >= $x0 - 200 && $x <= $x1 + 200} {
            return $index
        }
        incr index
    }
    return -1
}
set ::spine_bands $bands

# The band of a pin, or -1 in the spine.
proc spine_region {iterm} {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if {![[[$iterm getInst] getMaster] isBlock] && ($y < $::spine_low || $y > $::spine_high)} {
        return -1
    }
    spine_band $x
}
set ::spine_low  $column_low
set ::spine_high $column_high

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------

# The band of a port: its pin on the die edge.
proc spine_port_region {bterm} {
    set box [$bterm getBBox]
    if {[$box yCenter] < $::spine_low || [$box yCenter] > $::spine_high} {
        return -1
    }
    spine_band [$box xCenter]
}

set inserted 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }
    # Clock nets are left to the tree, the SRAMs' clock pins included.
    set driver ""
    set home -1
    set loads {}
    set clock 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            set home [spine_region $iterm]
        } elseif {[string toupper [[$iterm getMTerm] getName]] eq "CLK"} {
            set clock 1
        } else {
            lappend loads [list $iterm [spine_region $iterm]]
        }
    }
    if {$clock} {
        continue
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set driver $bterm
            set home [spine_port_region $bterm]
        } else {
            lappend loads [list $bterm [spine_port_region $bterm]]
        }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] > 64} {
        continue
    }

    set groups [dict create]
    foreach load $loads {
        lassign $load pin band
        if {$band >= 0 && $band != $home} {
            dict lappend groups $band $pin
        }
    }
    set crossing [dict size $groups]
    if {$crossing == 0 || ($crossing == 1 && $home < 0)} {
        continue
    }

    dict for {band members} $groups {
        lassign [lindex $::spine_bands $band] x0 x1
        set name spine_buffer_$inserted
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        foreach pin $members {
            $pin disconnect
            $pin connect $output
        }
        $buffer setLocation [expr {($x0 + $x1) / 2}] $spine_y
        $buffer setPlacementStatus PLACED
        set_dont_touch [get_cells $name]
        incr inserted
    }
}
global_connect
puts "spine_buffers: $inserted buffers in the spine over [llength $bands] bands"
