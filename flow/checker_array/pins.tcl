# ============================================================================
# pins.tcl : link, retire and clocks west, AXI4 north, AXI4-Lite south
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_h [expr {[$die dy] / double($dbu)}]

set west   {}
set clocks {}
set retire {}
set north  {}
set south  {}
set enable {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob -- $name {
        log_*      -
        rst_n      { lappend west $name }
        retire_*   { lappend retire $name }
        clk        -
        lite_phase { lappend clocks $name }
        axi_*      { lappend north $name }
        scan_en    { lappend enable $name }
        lite_*     -
        scan_*     { lappend south $name }
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The link and retire pins face the record channel between the tile rows,
# where the records fan out.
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

# The retire pins take the lower half of that stretch, nearer the retire
# unit at the south end of the strip.
set_io_pin_constraint -region left:$link_start-[expr {$channel_y - 20.0}] -pin_names $retire

# The lite clock phase comes from the clock controller that drives clk, so
# the two pins stand side by side at the middle of the edge, where the
# top's tree starts.
set_io_pin_constraint -region left:[expr {$channel_y - 2.0}]-[expr {$channel_y + 2.0}] -pin_names $clocks

# The AXI4 pins stand over the middle of the cache, where its own AXI4
# flops are.
set axi_start [expr {$cache_x0 + 0.25 * $cache_w}]
set axi_end   [expr {$cache_x0 + 0.75 * $cache_w}]
set_io_pin_constraint -region top:$axi_start-$axi_end -pin_names $north

# The cache's chain ports stand on the south edge under the cache column,
# because from the west end their wires to the cache's pins at the top of
# its west edge took more than the period.
set cache_chain {}
foreach name $south {
    set net [[$block findBTerm $name] getNet]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] getName] eq "shared_icache"} {
            lappend cache_chain $name
        }
    }
}
set south [lmap name $south {
    if {$name in $cache_chain} continue
    set name
}]
set_io_pin_constraint -region bottom:$cache_x0-[expr {$cache_x0 + $cache_w}] -pin_names $cache_chain

# The AXI4-Lite and other scan pins take the west end of the south edge,
# below the lite registers at the foot of the west strip. The scan enable
# reaches every register of the die, so it stands in the middle.
set_io_pin_constraint -region bottom:0-60 -pin_names $south
set die_w [expr {[$die dx] / double($dbu)}]
set_io_pin_constraint -region bottom:[expr {0.5 * $die_w - 5.0}]-[expr {0.5 * $die_w + 5.0}] -pin_names $enable
