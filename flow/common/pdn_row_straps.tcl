# ============================================================================
# pdn_row_straps.tcl : every second M5 strap over the rows removed
# ============================================================================

# ----------------------------------------------------------------------------
# Straps over the rows
# ----------------------------------------------------------------------------

# Where the core's M5 straps are denser than the rows need (set for narrow
# macros), every second strap over the rows between macro columns is taken
# out with its vias, so that nets running along those rows keep the
# tracks.
set block [ord::get_db_block]
set spans {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spans [list [expr {[$box xMin] - 1000}] [expr {[$box xMax] + 1000}]]
    }
}
set keep_every [expr {round($::env(PDN_ROW_M5_PITCH) / $::env(PDN_M5_PITCH))}]
set removed 0
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set straps {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDY] < [$box getDX] * 20} {
                continue
            }
            set over_macro 0
            foreach span $spans {
                if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                    set over_macro 1
                }
            }
            if {!$over_macro} {
                lappend straps [list [$box xMin] [$box xMax] $box]
            }
        }
    }
    # A strap can be stored in several pieces, so straps are told apart by
    # their x position.
    set columns [lsort -integer -unique [lmap strap $straps {lindex $strap 0}]]
    set gone {}
    set taken {}
    foreach column $columns {
        if {[lsearch -exact $columns $column] % $keep_every} {
            lappend taken $column
        }
    }
    foreach strap $straps {
        if {[lindex $strap 0] in $taken} {
            lappend gone [lrange $strap 0 1]
        }
    }
    incr removed [llength $taken]

    # The straps are the partition's supply pins too.
    set pin_boxes {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
                foreach span $gone {
                    if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
                        lappend pin_boxes $box
                        break
                    }
                }
            }
        }
    }
    foreach box $pin_boxes {
        odb::dbBox_destroy $box
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] ni {M3 M4 M5}} {
                continue
            }
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            foreach span $gone {
                if {$centre >= [lindex $span 0] && $centre <= [lindex $span 1]} {
                    odb::dbSBox_destroy $box
                    break
                }
            }
        }
    }
}
puts "pdn_row_straps: $removed M5 straps over the rows taken out"
