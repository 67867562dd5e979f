# ============================================================================
# scan_swap.tcl : plain flops become scan flops after the floorplan
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

set scan_en_port [$block findBTerm scan_en]
if {$scan_en_port eq "NULL"} {
    error "scan_swap: [$block getName] has no scan_en port"
}
set scan_en_net [$scan_en_port getNet]
if {$scan_en_net eq "NULL"} {
    set scan_en_net [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en_net
}

# ----------------------------------------------------------------------------
# Synchronizer stages
# ----------------------------------------------------------------------------

# Returns the instances whose input pin NAME the output of INST reaches,
# directly or through one buffer or inverter.
proc scan_swap_loads {inst pin_name} {
    set loads {}
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        return $loads
    }
    foreach iterm [[$output getNet] getITerms] {
        set load   [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        if {[[$iterm getMTerm] getName] eq $pin_name} {
            lappend loads $load
        } elseif {[regexp {^(INV|CKINV|BUF|HB)} $master]} {
            foreach next [$load getITerms] {
                if {[$next getIoType] ne "OUTPUT" || [$next getNet] eq "NULL"} {
                    continue
                }
                foreach far [[$next getNet] getITerms] {
                    if {[[$far getMTerm] getName] eq $pin_name} {
                        lappend loads [$far getInst]
                    }
                }
            }
        }
    }
    return $loads
}

# A synchronizer is the pair stage1 and stage2 of one scope, with stage1
# feeding stage2. Both stay plain flops and join no chain, so no shift
# path ends on a first stage and the crossing keeps its two stages.
set flops {}
set stages [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend flops $inst
    if {[regexp {^(.+)\.stage([12])(?![0-9A-Za-z_])} [$inst getName] -> scope stage]} {
        dict set stages $scope $stage $inst
    }
}

set synchronizers {}
dict for {scope pair} $stages {
    if {![dict exists $pair 1] || ![dict exists $pair 2]} {
        error "scan_swap: $scope has a lone synchronizer stage"
    }
    set first  [dict get $pair 1]
    set second [dict get $pair 2]
    if {$second ni [scan_swap_loads $first D]} {
        error "scan_swap: $scope stage1 does not feed stage2"
    }
    lappend synchronizers $first $second
    puts "scan_swap: synchronizer $scope kept"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The scan twin keeps the drive and threshold voltage. The kit's flops and
# scan flops both have a QN output only, so the data polarity is unchanged
# and the inverters that synthesis placed around the flops stay valid.
set swapped 0
foreach inst $flops {
    if {$inst in $synchronizers} {
        continue
    }
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDF} $master]} {
        continue
    }
    if {![regexp {^DFF([HL])QNx([123])_(ASAP7_75t_[A-Z]+)$} $master -> edge drive vt]} {
        error "scan_swap: $name ($master) has no scan twin"
    }
    set twin [$db findMaster SDF${edge}x${drive}_$vt]
    if {$twin eq "NULL"} {
        error "scan_swap: scan flop SDF${edge}x${drive}_$vt is not loaded"
    }

    set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_en_net
    if {[$inst isPlaced]} {
        $scan_flop setOrient [$inst getOrient]
        $scan_flop setLocation {*}[$inst getLocation]
        $scan_flop setPlacementStatus [$inst getPlacementStatus]
    }

    # SI stays open until the chains are stitched after placement.
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

puts "scan_swap: [$block getName] $swapped scan flops,\
    [llength $synchronizers] synchronizer flops kept"
