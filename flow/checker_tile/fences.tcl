# ============================================================================
# fences.tcl : checker fences for global placement
# ============================================================================

# Global placement left whole sections of one checker in its neighbour's
# band, and the nets between them then ran round the log macro columns.
# Each checker's cells are fenced into the logic area of its own band for
# global placement only; the hook after it takes the fences away again, so
# that repair buffers and the legalizer are free.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# ----------------------------------------------------------------------------
# Checker of each cell
# ----------------------------------------------------------------------------

# The netlist is flat, so only the registers and macros carry their
# checker's name. Every other cell takes the label of the nearest named
# cell, found breadth first over signal nets of small fanout. A cell as far
# from a checker as from the shared logic goes with the checker; one as far
# from two checkers goes to the spine.
set max_fanout 24
set label    [dict create]
set distance [dict create]
set queue    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {g_slice\\?\[(\d+)\\?\]} $name -> checker]} {
        dict set label $name $checker
    } elseif {![regexp {^(_\d+_|[a-z_]+\d+)$} $name]} {
        dict set label $name shared
    } else {
        continue
    }
    dict set distance $name 0
    lappend queue $inst
}

set head 0
while {$head < [llength $queue]} {
    set inst [lindex $queue $head]
    incr head
    set name [$inst getName]
    set own  [dict get $label $name]
    set next [expr {[dict get $distance $name] + 1}]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] > $max_fanout} {
            continue
        }
        foreach other $iterms {
            set neighbour [$other getInst]
            set other_name [$neighbour getName]
            if {[dict exists $label $other_name]} {
                set other_label [dict get $label $other_name]
                if {[dict get $distance $other_name] == $next && $other_label ne $own && $own ne "shared"} {
                    dict set label $other_name [expr {$other_label eq "shared" ? $own : "mixed"}]
                }
                continue
            }
            if {[[$neighbour getMaster] getType] ne "CORE"} {
                continue
            }
            dict set label $other_name $own
            dict set distance $other_name $next
            lappend queue $neighbour
        }
    }
}

set checkers [lsort -integer -unique [lmap {name value} $label {
    if {![string is integer $value]} continue
    set value
}]]
if {[llength $checkers] == 0} {
    error "fences.tcl: no checker cells found"
}

# ----------------------------------------------------------------------------
# Band logic areas
# ----------------------------------------------------------------------------

# The same geometry as the macro placement: log macros on the west side of
# each band from the top of the spine to the north edge, the L0 macro at
# the band's east side above the spine. A fence keeps the macros' 1 um
# halo clear.
set log_w   16.72
set log_h   84.0
set l0_w    8.36
set l0_h    42.0
set gap     2.16
set halo    1.0
set band_w  [expr {$core_w / [llength $checkers]}]
set base    [expr {$core_top - 2 * $log_h - $gap}]

proc fence_box {region x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

# Everything else is fenced into the spine, so that no cell is left free
# to land over a macro column, from where legalization may carry it into a
# neighbour's band.
set core_y [expr {[$core yMin] / double($dbu)}]
set region [odb::dbRegion_create $block spine_fence]
$region setRegionType EXCLUSIVE
fence_box $region $core_x $core_y [expr {$core_x + $core_w}] [expr {$base - $halo}]
dict set groups spine [odb::dbGroup_create $region spine_fence]

foreach checker $checkers {
    set left  [expr {$core_x + $checker * $band_w}]
    set west  [expr {$left + $log_w + $halo}]
    set east  [expr {$left + $band_w - $halo}]
    set region [odb::dbRegion_create $block checker_fence_$checker]
    $region setRegionType EXCLUSIVE
    fence_box $region $west [expr {$base + $l0_h + $halo}] $east $core_top
    fence_box $region $west $base [expr {$east - $l0_w - $halo}] [expr {$base + $l0_h + $halo}]
    set group [odb::dbGroup_create $region checker_fence_$checker]
    dict set groups $checker $group
}

# ----------------------------------------------------------------------------
# Members
# ----------------------------------------------------------------------------

set members [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
    }
    set checker [expr {[dict exists $label $name] ? [dict get $label $name] : "none"}]
    if {[dict exists $groups $checker]} {
        [dict get $groups $checker] addInst $inst
    } else {
        [dict get $groups spine] addInst $inst
    }
    set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / double($dbu * $dbu)}]
    dict set members $checker [expr {[dict exists $members $checker] ? [dict get $members $checker] + $area : $area}]
}
dict for {checker area} $members {
    puts [format "fences: %-8s %9.1f um2" $checker $area]
}
