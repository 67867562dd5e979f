# ============================================================================
# macros.tcl : cache macros in stacked pairs facing one band per bank
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]

# ----------------------------------------------------------------------------
# Band geometry
# ----------------------------------------------------------------------------

# One band for each bank, bank 0 west. Each band lies between two columns
# of data macros whose pins face it, ways 0 and 1 stacked on its west side
# and ways 2 and 3 on its east side, so that a bank's four ways and its tag
# macros all face one band. No signal crosses a macro column inside the
# partition (M1 to M4 are blocked and M5 runs north and south), so only the
# AXI4 data and the fill responses run between the bands, in the spine
# above the columns, where the fill ports stand on the west edge.
set data_w  16.72
set data_h  84.0
set tag_w   5.51
set tag_h   11.2
set gap     0.48
set data_y  [expr {$core_y + 2 * ($tag_h + $gap)}]

# The pins at the top of a lower data macro and at the foot of the one
# above it share nets. With 0.48 um between them the router left spacing
# faults at every column, so stacked data macros stand 8 rows apart.
set stack_gap 2.16

# Bank 0's band is the wider: its responses leave at the fill ports at the
# top of the west edge, so its way data runs the full height of the band.
set bands_w [expr {$core_w - 4 * $data_w}]
set band_widths [list [expr {$bands_w * 4.0 / 7.0}] [expr {$bands_w * 3.0 / 7.0}]]
set band_left [list $core_x [expr {$core_x + 2 * $data_w + [lindex $band_widths 0]}]]

# ----------------------------------------------------------------------------
# Data and tag macros
# ----------------------------------------------------------------------------

# West columns are mirrored (MY) so that their pins face east, east columns
# stand unmirrored with pins facing west. Each way's tag macro stands under
# its column, flush with the band, the lower way's below the upper's.
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    # Names keep the escapes of the netlist's brackets.
    if {![regexp {g_bank\\?\[(\d+)\\?\]\..*g_(data|tag)\\?\[(\d+)\\?\]} $name -> bank kind way]} {
        continue
    }
    set left   [lindex $band_left $bank]
    set band_w [lindex $band_widths $bank]
    set east   [expr {$way / 2}]
    set upper [expr {$way % 2}]
    set orientation [expr {$east ? "R0" : "MY"}]

    if {$kind eq "data"} {
        set x [expr {$east ? $left + $data_w + $band_w : $left}]
        set y [expr {$data_y + $upper * ($data_h + $stack_gap)}]
    } else {
        set x [expr {$east ? $left + $data_w + $band_w : $left + $data_w - $tag_w}]
        set y [expr {$core_y + $upper * ($tag_h + $gap)}]
    }

    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "macro $master $name bank $bank at [format %.3f $x] [format %.3f $y] $orientation"
}

# ----------------------------------------------------------------------------
# Pockets under the columns
# ----------------------------------------------------------------------------

# Beside the tag macros under each column lies a pocket of rows that no
# horizontal layer leaves, so a cell placed there would be wired through
# the spine. Their rows are cut before the taps go in.
set pockets {}
foreach left $band_left band_w $band_widths {
    lappend pockets [list $left [expr {$left + $data_w - $tag_w}]]
    lappend pockets [list [expr {$left + $data_w + $band_w + $tag_w}] [expr {$left + 2 * $data_w + $band_w}]]
}
set pocket_top [expr {round($data_y * $dbu)}]

foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $pocket_top} {
        continue
    }
    set site  [$row getSite]
    set width [$site getWidth]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach pocket $pockets {
        set p0 [expr {round([lindex $pocket 0] * $dbu)}]
        set p1 [expr {round([lindex $pocket 1] * $dbu)}]
        set kept {}
        foreach piece $pieces {
            lassign $piece a b
            if {$p1 <= $a || $p0 >= $b} {
                lappend kept $piece
                continue
            }
            if {$p0 > $a} {
                lappend kept [list $a [expr {$a + (($p0 - $a) / $width) * $width}]]
            }
            if {$p1 < $b} {
                lappend kept [list [expr {$b - (($b - $p1) / $width) * $width}] $b]
            }
        }
        set pieces $kept
    }
    set name   [$row getName]
    set orient [$row getOrient]
    set y      [$box yMin]
    odb::dbRow_destroy $row
    set part 0
    foreach piece $pieces {
        lassign $piece a b
        set sites [expr {($b - $a) / $width}]
        if {$sites > 0} {
            odb::dbRow_create $block ${name}_$part $site $a $y $orient HORIZONTAL $sites $width
            incr part
        }
    }
}
