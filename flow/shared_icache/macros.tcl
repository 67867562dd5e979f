# ============================================================================
# macros.tcl : cache macros in pairs facing vertical bands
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

# From the west: a strip for the fill ports, then four bands, each between
# two data macros whose pins face it. Bank 0 takes bands 0 and 1, bank 1
# bands 2 and 3, and the way pairs (0, 1) and (2, 3) of a bank one band
# each. The macros stand on the south edge, so the spine for the AXI4 data
# and the fill responses runs along the north edge above them.
set data_w  16.72
set tag_w   5.51
set strip_w 8.0
set band_w  [expr {($core_w - $strip_w - 8 * $data_w) / 4.0}]

set band_pitch [expr {2 * $data_w + $band_w}]

# ----------------------------------------------------------------------------
# Data and tag macros
# ----------------------------------------------------------------------------

# Even ways sit west of their band, mirrored (MY) so that their pins face
# east; odd ways sit east of it, unmirrored with pins facing west. The two
# tag macros of a band stand back to back at its south end, each with its
# pins toward its way's data macro.
foreach inst [$block getInsts] {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    # Names keep the escapes of the netlist's brackets.
    if {![regexp {g_bank\\?\[(\d+)\\?\]\..*g_(data|tag)\\?\[(\d+)\\?\]} $name -> bank kind way]} {
        continue
    }
    set band [expr {2 * $bank + $way / 2}]
    set odd  [expr {$way % 2}]
    set left [expr {$core_x + $strip_w + $band * $band_pitch}]
    set middle [expr {$left + $data_w + $band_w / 2.0}]

    if {$kind eq "data"} {
        set x [expr {$odd ? $left + $data_w + $band_w : $left}]
        set orientation [expr {$odd ? "R0" : "MY"}]
    } else {
        set x [expr {$odd ? $middle : $middle - $tag_w}]
        set orientation [expr {$odd ? "MY" : "R0"}]
    }

    place_macro -macro_name $name -location [list $x $core_y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "macro $master $name band $band at [format %.3f $x] $orientation"
}
