# ============================================================================
# pins.tcl : tile pins on the south edge, facing the record channel
# ============================================================================

# The tile is placed as drawn in tiles 0 and 1 and mirrored (MX) in tiles
# 2 and 3, so its one port edge faces the channel between the rows in both.
set ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        lappend ports [$bterm getName]
    }
}
set_io_pin_constraint -region bottom:* -pin_names $ports
