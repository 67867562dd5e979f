# ============================================================================
# pins.tcl : tile pins on the south edge, facing the record channel
# ============================================================================

# The tile is placed as drawn in tiles 0 and 1 and mirrored (MX) in tiles
# 2 and 3, so its one port edge faces the channel between the rows in both.
set block [ord::get_db_block]
set die_w [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]

set ports {}
set fills {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match fill_* $name]} {
        lappend fills $name
    } else {
        lappend ports $name
    }
}

# The fill ports stand in the middle of the edge, so that the fill
# arbiter, whose line goes to all four L0 macros, sits between the bands.
# Left to itself it went to one end and crowded that band's foot.
set_io_pin_constraint -region bottom:[expr {0.35 * $die_w}]-[expr {0.65 * $die_w}] -pin_names $fills
set_io_pin_constraint -region bottom:* -pin_names $ports
