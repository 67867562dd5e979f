# ============================================================================
# fences.tcl : port registers, retire unit and lite registers
# ============================================================================

# The log link leaves 298 ps of the period inside the top, less the
# derates on a tree some 420 ps deep. Global placement drew the capture
# registers towards their loads in the record channel, up to 250 um from
# their pins, so they are fenced into a strip along the west edge beside
# the pins for global placement, with the ready and retire output
# registers. The hook after it removes the fence.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set pin_low  1e12
set pin_high -1e12
foreach bterm [$block getBTerms] {
    if {![string match log_* [$bterm getName]] && ![string match retire_* [$bterm getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set pin_low  [expr {min($pin_low, [$box yMin])}]
    set pin_high [expr {max($pin_high, [$box yMax])}]
}
if {$pin_high < $pin_low} {
    error "fences.tcl: no log link pin is placed"
}

set strip_w 12.0
set region [odb::dbRegion_create $block link_port_fence]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {max([$core yMin], $pin_low - 5 * $dbu)}] \
    [expr {[$core xMin] + round($strip_w * $dbu)}] [expr {min([$core yMax], $pin_high + 5 * $dbu)}]
set group [odb::dbGroup_create $region link_port_fence]

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match {u_dispatcher.capture_*} $name] || [string match {u_dispatcher.log_ready*} $name]
            || [string match {u_retire_unit.retire_*} $name] || [string match {u_lite_clocking.phase_q*} $name]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    error "fences.tcl: no link port register found"
}
puts "fences: $count link and retire port registers beside the pins, y [expr {$pin_low / double($dbu)}] to [expr {$pin_high / double($dbu)}] um"

# ----------------------------------------------------------------------------
# Retire unit and lite registers
# ----------------------------------------------------------------------------

# The respin's timeout status runs from the retire unit's rollback cause to
# the lite registers' read data through spare cells alone, so both units
# share the south end of the west strip, above the AXI4-Lite pins.
set south_w 40.0
set south_h 130.0
set region [odb::dbRegion_create $block retire_lite_fence]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [$core xMin] [$core yMin] \
    [expr {[$core xMin] + round($south_w * $dbu)}] [expr {[$core yMin] + round($south_h * $dbu)}]
set group [odb::dbGroup_create $region retire_lite_fence]

set count 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {([string match {u_retire_unit.*} $name] && ![string match {u_retire_unit.retire_*} $name])
            || [string match {u_lite_regs.*} $name]} {
        $group addInst $inst
        incr count
    }
}
if {$count == 0} {
    error "fences.tcl: no retire unit or lite register found"
}
puts "fences: $count retire unit and lite registers in the south [format %.0f $south_h] um of the west strip"
