# ============================================================================
# spares.tcl : spare cell clusters placed after global placement
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set level [$block getName]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# Gates per cluster, plain RVT cells that the flow does not bar
set gate_kit {
    NAND2x1_ASAP7_75t_R  2
    NOR2x1_ASAP7_75t_R   2
    INVx1_ASAP7_75t_R    2
    BUFx2_ASAP7_75t_R    1
    AOI21x1_ASAP7_75t_R  1
    OAI21x1_ASAP7_75t_R  1
    AOI22x1_ASAP7_75t_R  1
    OAI22x1_ASAP7_75t_R  1
    XOR2x1_ASAP7_75t_R   1
    XNOR2x1_ASAP7_75t_R  1
}
set flop_name    SDFHx1_ASAP7_75t_R
set flop_count   1
set tie_hi_name  TIEHIx1_ASAP7_75t_R
set tie_lo_name  TIELOx1_ASAP7_75t_R
set tie_loads    8
set cluster_rows 3

# The share is taken at insertion. Repair and the clock tree add 8 to 24%
# of cell area later, so 2% here keeps the routed share above 1.5%.
set target_pct 2.0
if {[info exists ::env(SPARE_AREA_PCT)]} {
    set target_pct $::env(SPARE_AREA_PCT)
}

proc spare_master {db name} {
    set master [$db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: master $name is not loaded"
    }
    return $master
}

# Each unused input holds the value that takes it out of the function, so
# a rewired gate can use any subset of its inputs.
proc spare_tie_value {master_name} {
    expr {[regexp {^(NAND|AND|OAI|OA)} $master_name] ? 1 : 0}
}

proc spare_inputs {master} {
    lmap mterm [$master getMTerms] {
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ne "SIGNAL"} continue
        $mterm getName
    }
}

# ----------------------------------------------------------------------------
# Cluster plan
# ----------------------------------------------------------------------------

# One plan serves every cluster: each cell with its row, its offset in the
# row and, for a gate, the tie value of each input.
set cells {}
set hi_inputs 0
set lo_inputs 0
foreach {name count} $gate_kit {
    set master [spare_master $db $name]
    set value  [spare_tie_value $name]
    set pins   [spare_inputs $master]
    for {set i 0} {$i < $count} {incr i} {
        lappend cells [list gate $master $value $pins]
        if {$value} {
            incr hi_inputs [llength $pins]
        } else {
            incr lo_inputs [llength $pins]
        }
    }
}
set flop_master [spare_master $db $flop_name]
foreach pin {CLK D SE SI QN} {
    if {[$flop_master findMTerm $pin] eq "NULL"} {
        error "spares: $flop_name has no pin $pin"
    }
}
for {set i 0} {$i < $flop_count} {incr i} {
    lappend cells [list flop $flop_master 0 D]
}
incr lo_inputs $flop_count
set hi_count [expr {($hi_inputs + $tie_loads - 1) / $tie_loads}]
set lo_count [expr {($lo_inputs + $tie_loads - 1) / $tie_loads}]
set tie_hi_master [spare_master $db $tie_hi_name]
set tie_lo_master [spare_master $db $tie_lo_name]
for {set i 0} {$i < $hi_count} {incr i} {
    lappend cells [list tie $tie_hi_master 1 {}]
}
for {set i 0} {$i < $lo_count} {incr i} {
    lappend cells [list tie $tie_lo_master 0 {}]
}

# Widest first into the emptiest row keeps the cluster square.
set row_fill [lrepeat $cluster_rows 0]
set plan {}
set cluster_area 0
foreach cell [lsort -decreasing -integer -index end \
        [lmap cell $cells {list {*}$cell [[lindex $cell 1] getWidth]}]] {
    set row 0
    for {set r 1} {$r < $cluster_rows} {incr r} {
        if {[lindex $row_fill $r] < [lindex $row_fill $row]} {
            set row $r
        }
    }
    set width [lindex $cell end]
    lappend plan [list {*}[lrange $cell 0 3] $row [lindex $row_fill $row]]
    lset row_fill $row [expr {[lindex $row_fill $row] + $width}]
    set cluster_area [expr {$cluster_area + double($width) * [[lindex $cell 1] getHeight] / $dbu / $dbu}]
}

# ----------------------------------------------------------------------------
# Clock and scan enable
# ----------------------------------------------------------------------------

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "spares: $level has no clk port with a net"
}
set clock_net [$clock_port getNet]
set clock_sinks 0
foreach iterm [$clock_net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr clock_sinks
    }
}
if {$clock_sinks == 0} {
    error "spares: the clk net of $level reaches no register"
}

# The spare flops join the net that the other scan enables are on, past
# any input buffer behind the port.
set scan_port [$block findBTerm scan_en]
if {$scan_port eq "NULL" || [$scan_port getNet] eq "NULL"} {
    error "spares: $level has no scan_en port with a net"
}
set scan_net [$scan_port getNet]
while {1} {
    set loads [lmap iterm [$scan_net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set iterm
    }]
    if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        break
    }
    set output [[lindex $loads 0] getInst]
    set output [lindex [lmap iterm [$output getITerms] {
        if {[$iterm getIoType] ne "OUTPUT"} continue
        set iterm
    }] 0]
    if {[$output getNet] eq "NULL"} {
        break
    }
    set scan_net [$output getNet]
}
# Timing-driven placement may have built a tree on the enable already; the
# spares then hang on its trunk, and the repair after placement buffers them.
set scan_sinks 0
foreach iterm [$scan_net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
        incr scan_sinks
    }
}
if {$scan_sinks == 0} {
    error "spares: nothing is on the scan enable net [$scan_net getName]"
}

# ----------------------------------------------------------------------------
# Own cell area
# ----------------------------------------------------------------------------

# Macros, partitions, taps, fill and decap are not the level's own cells.
set own_area 0.0
set cell_centres {}
set blocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[regexp {^spare_} [$inst getName]]} {
        error "spares: $level already has spare cells ([$inst getName])"
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}
            || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set own_area [expr {$own_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set box [$inst getBBox]
    lappend cell_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

set rows [$block getRows]
set site_width  [[[lindex $rows 0] getSite] getWidth]
set row_height  [[[lindex $rows 0] getSite] getHeight]
set row_spans   [dict create]
set row_orients [dict create]
set row_area    0.0
set rows_x0     {}
set rows_y0     {}
foreach row $rows {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orients [$box yMin] [$row getOrient]
    set row_area [expr {$row_area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
    lappend rows_x0 [$box xMin]
    lappend rows_y0 [$box yMin]
}
set rows_x0 [tcl::mathfunc::min {*}$rows_x0]
set rows_y0 [tcl::mathfunc::min {*}$rows_y0]
set cluster_width  [tcl::mathfunc::max {*}$row_fill]
set cluster_height [expr {$cluster_rows * $row_height}]

# Returns the lower left corner on the row and site grid of a cluster
# centred near X Y, or nothing if the cluster does not fit there.
proc spare_fit {x y} {
    upvar 1 row_spans row_spans blocked blocked taken taken
    upvar 1 site_width site_width row_height row_height rows_x0 rows_x0 rows_y0 rows_y0
    upvar 1 cluster_width width cluster_height height cluster_rows count

    set x0 [expr {$rows_x0 + round(($x - $width / 2.0 - $rows_x0) / $site_width) * $site_width}]
    set y0 [expr {$rows_y0 + round(($y - $height / 2.0 - $rows_y0) / $row_height) * $row_height}]
    set x1 [expr {$x0 + $width}]
    set y1 [expr {$y0 + $height}]
    for {set r 0} {$r < $count} {incr r} {
        set row_y [expr {$y0 + $r * $row_height}]
        if {![dict exists $row_spans $row_y]} {
            return {}
        }
        set inside 0
        foreach span [dict get $row_spans $row_y] {
            if {[lindex $span 0] <= $x0 && $x1 <= [lindex $span 1]} {
                set inside 1
                break
            }
        }
        if {!$inside} {
            return {}
        }
    }
    foreach rect [concat $blocked $taken] {
        lassign $rect bx0 by0 bx1 by1
        if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
            return {}
        }
    }
    return [list $x0 $y0]
}

# ----------------------------------------------------------------------------
# Cluster builder
# ----------------------------------------------------------------------------

# Creates cluster NAME at corner X0 Y0. Every gate input goes to a tie of
# its value in the cluster, every flop to clk, scan enable and a low tie.
# SI and QN stay open for the chain stitching.
proc spare_cluster {block name x0 y0 plan row_orients row_height tie_loads clock_net scan_net} {
    set ties  {0 {} 1 {}}
    set loads {0 0 1 0}
    set made  {}
    set index 0
    foreach entry $plan {
        lassign $entry kind master value pins row offset
        if {$kind eq "tie"} {
            set inst [odb::dbInst_create $block $master "${name}_tie[expr {$value ? "hi" : "lo"}]_$index"]
            set net  [odb::dbNet_create $block "${name}_[expr {$value ? "hi" : "lo"}]_$index"]
            [$inst findITerm [lindex [lmap mterm [$master getMTerms] {
                if {[$mterm getIoType] ne "OUTPUT"} continue
                $mterm getName
            }] 0]] connect $net
            dict lappend ties $value $net
        } else {
            set inst [odb::dbInst_create $block $master "${name}_[string tolower [regsub {_ASAP7.*$} [$master getName] {}]]_$index"]
        }
        # Marked as added by the user, so that figures of the netlist's own
        # utilization can leave them out
        $inst setSourceType USER
        set row_y [expr {$y0 + $row * $row_height}]
        $inst setOrient [dict get $row_orients $row_y]
        $inst setLocation [expr {$x0 + $offset}] $row_y
        $inst setPlacementStatus PLACED
        lappend made [list $kind $inst $value $pins]
        incr index
    }

    foreach cell $made {
        lassign $cell kind inst value pins
        if {$kind eq "flop"} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_net
        }
        foreach pin $pins {
            set slot [expr {[dict get $loads $value] / $tie_loads}]
            [$inst findITerm $pin] connect [lindex [dict get $ties $value] $slot]
            dict incr loads $value
        }
    }

    # Held only once connected: odb refuses to connect a held instance.
    foreach cell $made {
        lassign $cell kind inst
        if {$kind ne "flop"} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [concat [dict get $ties 0] [dict get $ties 1]] {
        $net setDoNotTouch 1
    }
    return [lmap cell $made {lindex $cell 1}]
}

# ----------------------------------------------------------------------------
# Respin sites
# ----------------------------------------------------------------------------

# Clusters beside the registers that the respin changes: the ready flop and
# the free count it compares, the held rollback cause that the sticky bit
# joins, and the read-data flop of bit 8, whose input the sticky bit joins.
# The read data is anchored on that flop alone, because the read-data flops
# follow the read pins and can stand far from the read select.
set sites {
    ready      u_dispatcher.  3 {u_dispatcher.log_ready u_dispatcher.free_count}
    held_cause u_retire_unit. 3 {u_retire_unit.last_cause}
    read_mux   u_lite_regs.   1 {u_lite_regs.lite_rdata[8]}
}
set site_sums [dict create]
foreach {site unit count anchors} $sites {
    dict set site_sums $site {0 0 0 0}
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    foreach {site unit count anchors} $sites {
        if {[string first $unit $name] != 0} {
            continue
        }
        lassign [dict get $site_sums $site] units cells sum_x sum_y
        incr units
        foreach anchor $anchors {
            if {[string first $anchor [string map {\\ {}} $name]] == 0} {
                set box [$inst getBBox]
                incr cells
                set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
                set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
                break
            }
        }
        dict set site_sums $site [list $units $cells $sum_x $sum_y]
    }
}

# Candidate offsets around a site, nearest first, up to 25 um away
set spacing [expr {2 * $row_height}]
set reach   [expr {int(25.0 * $dbu / $spacing)}]
set offsets {}
for {set i -$reach} {$i <= $reach} {incr i} {
    for {set j -$reach} {$j <= $reach} {incr j} {
        lappend offsets [list [expr {$i * $spacing}] [expr {$j * $spacing}] [expr {$i * $i + $j * $j}]]
    }
}
set offsets [lsort -integer -index 2 $offsets]

set taken   {}
set spares  {}
set summary {}
foreach {site unit count anchors} $sites {
    lassign [dict get $site_sums $site] units cells sum_x sum_y
    if {$units == 0} {
        continue
    }
    if {$cells == 0} {
        error "spares: $level has $unit cells but none of $anchors"
    }
    set centre_x [expr {$sum_x / $cells}]
    set centre_y [expr {$sum_y / $cells}]
    for {set k 0} {$k < $count} {incr k} {
        set corner {}
        foreach offset $offsets {
            set corner [spare_fit [expr {$centre_x + [lindex $offset 0]}] [expr {$centre_y + [lindex $offset 1]}]]
            if {$corner ne {}} {
                break
            }
        }
        if {$corner eq {}} {
            error "spares: no room for a cluster within 25 um of site $site"
        }
        lassign $corner x0 y0
        lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
        lappend spares {*}[spare_cluster $block spare_${site}${k} $x0 $y0 $plan $row_orients \
            $row_height $tie_loads $clock_net $scan_net]
        set distance [expr {hypot($x0 + $cluster_width / 2.0 - $centre_x, $y0 + $cluster_height / 2.0 - $centre_y) / $dbu}]
        lappend summary [format "spares: site %-10s cluster %d at (%.1f, %.1f) um, %.1f um from its %d anchor cells" \
            $site $k [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $distance $cells]
    }
}
set site_clusters [llength $taken]

# ----------------------------------------------------------------------------
# Grid over the core
# ----------------------------------------------------------------------------

# One cluster goes into every lattice square that holds cells of the level,
# as near the centroid of those cells as it fits. Channels between
# partitions get their share that way, and rows that the placer left empty
# get none. A square with less than a twentieth of the cells per cluster
# only holds strays and is skipped. The pitch starts from the row area per
# cluster and shrinks until enough squares hold a cluster.
set spare_target [expr {$own_area * $target_pct / (100.0 - $target_pct)}]
set wanted [expr {int(ceil($spare_target / $cluster_area))}]
set core   [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set core_w [expr {[$core xMax] - $core_x}]
set core_h [expr {[$core yMax] - $core_y}]
set pitch  [expr {2.0 * sqrt($row_area / $wanted) * $dbu}]
set site_taken $taken
set fewest [expr {max(1, [llength $cell_centres] / 20 / $wanted)}]
for {set round 0} {$round < 200} {incr round} {
    set columns [expr {max(1, int(round($core_w / $pitch)))}]
    set lines   [expr {max(1, int(round($core_h / $pitch)))}]
    set pitch_x [expr {double($core_w) / $columns}]
    set pitch_y [expr {double($core_h) / $lines}]

    # Spots tried, nearest first, up to half a pitch away in steps fine
    # enough to land in a 12 um channel
    set spacing [expr {max(2.0 * $row_height, $pitch / 40.0)}]
    set reach   [expr {int($pitch / 2.0 / $spacing)}]
    set offsets {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            lappend offsets [list [expr {$i * $spacing}] [expr {$j * $spacing}] [expr {$i * $i + $j * $j}]]
        }
    }
    set offsets [lsort -integer -index 2 $offsets]

    set squares [dict create]
    foreach {x y} $cell_centres {
        set i [expr {min($columns - 1, max(0, int(($x - $core_x) / $pitch_x)))}]
        set j [expr {min($lines - 1, max(0, int(($y - $core_y) / $pitch_y)))}]
        if {[dict exists $squares $j,$i]} {
            lassign [dict get $squares $j,$i] count sum_x sum_y
            dict set squares $j,$i [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        } else {
            dict set squares $j,$i [list 1 $x $y]
        }
    }
    set taken   $site_taken
    set points  {}
    foreach square [lsort -dictionary [dict keys $squares]] {
        lassign [dict get $squares $square] count sum_x sum_y
        if {$count < $fewest} {
            continue
        }
        set x [expr {double($sum_x) / $count}]
        set y [expr {double($sum_y) / $count}]
        foreach offset $offsets {
            lassign $offset dx dy
            set corner [spare_fit [expr {$x + $dx}] [expr {$y + $dy}]]
            if {$corner ne {}} {
                lassign $corner x0 y0
                lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
                lappend points $corner
                break
            }
        }
    }
    if {[llength $points] >= $wanted} {
        break
    }
    set pitch [expr {$pitch * 0.97}]
}
if {[llength $points] < $wanted} {
    error "spares: only [llength $points] of $wanted grid clusters fit in $level"
}

set index 0
foreach point $points {
    lassign $point x0 y0
    lappend spares {*}[spare_cluster $block [format "spare_c%03d" $index] $x0 $y0 $plan $row_orients \
        $row_height $tie_loads $clock_net $scan_net]
    incr index
}

global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set counts [dict create]
set spare_area 0.0
foreach inst $spares {
    set master [$inst getMaster]
    dict incr counts [$master getName]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "spares: %s own cell area %.1f um2, target %.2f%%" $level $own_area $target_pct]
puts [format "spares: %d grid clusters, pitch %.1f x %.1f um, %d site clusters, %d cells a cluster" \
    [llength $points] [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}] $site_clusters [llength $plan]]
foreach line $summary {
    puts $line
}
foreach name [lsort [dict keys $counts]] {
    puts [format "spares: %-22s %6d" $name [dict get $counts $name]]
}
puts [format "spares: %d cells, %.1f um2, %.2f%% of the level's cell area, %d flops on [$clock_net getName]" \
    [llength $spares] $spare_area [expr {100.0 * $spare_area / ($own_area + $spare_area)}] \
    [dict get $counts $flop_name]]
