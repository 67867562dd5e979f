# ============================================================================
# pdn_channel_straps.tcl : every second M6 strap over the record channel out
# ============================================================================

# The record channel between the tile rows carries the records, the fill
# responses and the status of all four tiles east and west, and global
# routing overflowed there on M2 and M4. M6 runs the same way, but its
# straps every 2.16 um take a third of its tracks. Every second strap whose
# middle lies in the channel is taken out with its vias, so that the
# channel's nets get those tracks; the straps beside it and the M7 straps
# still feed the channel's rows.
set block [ord::get_db_block]
set rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "checker_tile"} {
        lappend rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set rows [lsort -integer -unique $rows]
if {[llength $rows] != 4} {
    error "pdn_channel_straps: the tiles do not stand in two rows"
}
set channel_low  [lindex $rows 1]
set channel_high [lindex $rows 2]

set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY] * 20} {
                continue
            }
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            if {$middle > $channel_low && $middle < $channel_high} {
                lappend straps [list [$box yMin] [$box yMax]]
            }
        }
    }
    set straps [lsort -unique -index 0 -integer $straps]
    set gone {}
    foreach strap $straps {
        if {[lsearch -exact $straps $strap] % 2} {
            lappend gone $strap
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer] [$via getTopLayer]]
                if {"M6" ni [lmap layer $layers {$layer getName}]} {
                    continue
                }
            } elseif {[[$box getTechLayer] getName] ne "M6"} {
                continue
            }
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            foreach span $gone {
                if {$middle >= [lindex $span 0] && $middle <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
    incr removed [llength $gone]
}
puts "pdn_channel_straps: $removed M6 straps over the record channel taken out, channel [expr {$channel_low / 1000.0}] to [expr {$channel_high / 1000.0}] um"
