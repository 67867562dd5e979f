# ============================================================================
# macros.tcl : checker bands with upright log and L0 macros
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

# Each checker owns one vertical band. Its two log macros stand on the west
# side, stacked, mirrored (MY) so that their pins face the band's logic. Its
# L0 macro stands on the east side, unmirrored with its pins facing west,
# back to back with the next band's log macros. All macros sit on top of the
# routing spine that runs along the south (port) edge, and the log macros
# reach the north edge. No signal crosses a log macro column inside the
# partition, so every net between bands runs in the spine, which takes all
# the height that the stacked log macros leave.
set log_w    16.72
set log_h    84.0
set l0_w     8.36
# The pins at the top of the lower log macro and at the foot of the upper
# one share nets, and 0.48 um between them left the router spacing faults,
# so the pair stands 8 rows apart.
set gap      2.16
set core_h   [expr {[$core dy] / double($dbu)}]
set spine_h  [expr {$core_h - 2 * $log_h - $gap}]

set checkers {}
foreach inst [$block getInsts] {
    # Names keep the escapes of the netlist's brackets.
    if {[regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> checker]} {
        lappend checkers $checker
    }
}
set band_w [expr {$core_w / ([lindex [lsort -integer -unique $checkers] end] + 1)}]

# ----------------------------------------------------------------------------
# Log and L0 macros
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock] || ![regexp {g_slice\\?\[(\d+)\\?\]} $name -> checker]} {
        continue
    }
    set left [expr {$core_x + $checker * $band_w}]
    set base [expr {$core_y + $spine_h}]

    switch -glob -- $name {
        *u_log_low.* {
            set location [list $left $base]
            set orientation MY
        }
        *u_log_high.* {
            set location [list $left [expr {$base + $log_h + $gap}]]
            set orientation MY
        }
        *u_l0.* {
            set location [list [expr {$left + $band_w - $l0_w}] $base]
            set orientation R0
        }
        default {
            error "macros.tcl: no place for $master $name"
        }
    }
    place_macro -macro_name $name -location $location -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "macro $master $name checker $checker at $location $orientation"
}

