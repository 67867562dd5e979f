# ============================================================================
# pins.tcl : cache pins, fills west and AXI4 north
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {[$die dx] / double($dbu)}]

set west  {}
set north {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[string match axi_* $name]} {
        lappend north $name
    } else {
        lappend west $name
    }
}

# AXI4 flops sit at the middle of the north edge, over the two banks' join.
set axi_start [expr {0.3 * $die_w}]
set axi_end   [expr {0.7 * $die_w}]
set_io_pin_constraint -region top:$axi_start-$axi_end -pin_names $north

# Fill ports, configuration, clock, reset and scan face the top's west strip,
# beside the spine: below it the west column of data macros closes the edge.
set die_h [expr {[$die dy] / double($dbu)}]
set_io_pin_constraint -region left:[expr {$die_h - 25.0}]-$die_h -pin_names $west
