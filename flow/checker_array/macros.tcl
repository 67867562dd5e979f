# ============================================================================
# macros.tcl : partitions around the record channel
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

# The top's own logic takes a strip along the west edge, next to the link
# pins. East of it stand two rows of tiles with the record channel between
# them, and east of the tiles a column with the cache at its north end.
# Every channel is 12 um wide at most: the partitions snap to the 0.048 um
# pin grid, so 11.97 um is asked.
set strip_w   40.0
set channel   11.97

# The AXI4 register slices stand in rows between the cache and the north
# pins.
set axi_strip 8.4
set core_top  [expr {[$core yMax] / double($dbu)}]

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "checker_tile"} {
        set tile_w [expr {[$master getWidth] / double($dbu)}]
        set tile_h [expr {[$master getHeight] / double($dbu)}]
    }
}

# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

# Tiles 0 and 1 form the upper row as drawn, with their ports on the south
# edge. Tiles 2 and 3 form the lower row mirrored about the x axis (MX), so
# the same partition faces the channel with its ports on the north edge.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne "checker_tile"} {
        continue
    }
    if {![regexp {u_tile(\d+)} $name -> tile]} {
        error "macros.tcl: no place for tile $name"
    }
    set column [expr {$tile % 2}]
    set lower  [expr {$tile / 2}]
    set x [expr {$core_x + $strip_w + $column * ($tile_w + $channel)}]
    set y [expr {$core_y + (1 - $lower) * ($tile_h + $channel)}]
    set orientation [expr {$lower ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus LOCKED
    puts "partition $name at $x $y $orientation"
}

# ----------------------------------------------------------------------------
# Cache
# ----------------------------------------------------------------------------

# The cache stands east of tile 1 with its north edge under the AXI4 pins.
# Its fill ports at the top of its west edge face the channel beside it,
# where the fill fabric's cache-side registers stand, and the rows below it
# take the rest of the fill fabric where the record channel ends.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "shared_icache"} {
        continue
    }
    set name [$inst getName]
    set cache_h [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set x [expr {$core_x + $strip_w + 2 * ($tile_w + $channel)}]
    set y [expr {$core_top - $axi_strip - $cache_h}]
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    $inst setPlacementStatus LOCKED
    puts "partition $name at $x $y R0"
}
