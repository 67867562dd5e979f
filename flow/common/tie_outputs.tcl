# ============================================================================
# tie_outputs.tcl : one tie cell for each constant output port
# ============================================================================

# Synthesis and the flow's buffer removal leave every output port of one
# constant value on a single tie net. Inside a partition that makes those
# ports one net, while the level above gives each port a net of its own,
# so layout-versus-schematic at the level above sees them shorted. Each
# port on a tie net moves to a net and a tie cell of its own, both named
# after the port; a tie left with no load goes. Each new tie stands at the
# core's edge nearest its port, for the detailed placement to legalize.

set block [ord::get_db_block]
set core  [$block getCoreArea]

proc tie_outputs_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] eq "OUTPUT" &&
            [regexp {^TIE(HI|LO)} [[[$iterm getInst] getMaster] getName]]} {
            return $iterm
        }
    }
    return {}
}

set moved 0
set removed 0
foreach net [$block getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] == 0} {
        continue
    }
    set driver [tie_outputs_driver $net]
    if {$driver eq {}} {
        continue
    }
    # A port alone on the net of a tie that drives nothing else stays.
    if {[llength $ports] == 1 && [llength [$net getITerms]] == 1} {
        continue
    }
    set tie    [$driver getInst]
    set master [$tie getMaster]
    set pin    [$driver getMTerm]
    foreach port $ports {
        set base [regsub -all {[^A-Za-z0-9_]} [$port getName] _]_tie
        set name $base
        for {set index 1} {[$block findNet $name] ne "NULL" || [$block findInst ${name}_cell] ne "NULL"} {incr index} {
            set name ${base}_$index
        }
        set port_net [odb::dbNet_create $block $name]
        $port disconnect
        $port connect $port_net
        set inst [odb::dbInst_create $block $master ${name}_cell]
        $inst setSourceType USER
        [$inst getITerm $pin] connect $port_net
        set box [$port getBBox]
        set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr moved
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
        incr removed
    }
}

# No port may now share a tie net with another port or with a cell's input.
foreach net [$block getNets] {
    set ports [$net getBTerms]
    if {[llength $ports] == 0 || [tie_outputs_driver $net] eq {}} {
        continue
    }
    if {[llength $ports] > 1 || [llength [$net getITerms]] > 1} {
        error "tie_outputs: [$net getName] still ties [llength $ports] ports and [llength [$net getITerms]] pins"
    }
}
global_connect
puts "tie_outputs: [$block getName]: $moved output ports moved to tie cells of their own, $removed shared ties removed"
