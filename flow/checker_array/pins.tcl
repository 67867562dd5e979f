# ============================================================================
# pins.tcl : link and retire west, AXI4 north, AXI4-Lite and scan south
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_h [expr {[$die dy] / double($dbu)}]

set west  {}
set north {}
set south {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        log_*    -
        retire_* -
        clk      -
        rst_n    { lappend west $name }
        axi_*    { lappend north $name }
        lite_*   -
        scan_*   { lappend south $name }
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The link and retire pins, and the clock at the middle of the edge, face
# the record channel between the tile rows, where the records fan out.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    if {$master eq "checker_tile" && [string match *u_tile0* [$inst getName]]} {
        set channel_y [expr {[$box yMin] / double($dbu) - 6.0}]
    }
    if {$master eq "shared_icache"} {
        set cache_x0 [expr {[$box xMin] / double($dbu)}]
        set cache_w  [expr {[$box getDX] / double($dbu)}]
    }
}
set link_start [expr {max(0.0, $channel_y - 110.0)}]
set link_end   [expr {min($die_h, $channel_y + 110.0)}]
set_io_pin_constraint -region left:$link_start-$link_end -pin_names $west

# The AXI4 pins stand over the middle of the cache, where its own AXI4
# flops are.
set axi_start [expr {$cache_x0 + 0.25 * $cache_w}]
set axi_end   [expr {$cache_x0 + 0.75 * $cache_w}]
set_io_pin_constraint -region top:$axi_start-$axi_end -pin_names $north

# The AXI4-Lite and scan pins take the west end of the south edge, below
# the lite registers at the foot of the west strip.
set_io_pin_constraint -region bottom:0-60 -pin_names $south
