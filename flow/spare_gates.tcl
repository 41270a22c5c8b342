set block [ord::get_db_block]
set core [$block getCoreArea]
set db [ord::get_db]

# SPARE MIX

# Each port band gets the same bank of 170 gates. A trial synthesis of the
# ack-equals-sharers check for one port (8-bit compare, gating by the
# exclusive-grant mark and the check enable, cause code, 16-bit saturating
# counter increment) mapped to about 100 cells, so the bank holds 1.7 times
# that, in the same families.
set spare_mix {
    INVx1 30
    NAND2x1 14
    NOR2x1 8
    AND2x2 16
    AND3x1 16
    AND4x1 12
    OR2x2 6
    OR3x1 6
    OR4x1 4
    XNOR2x2 10
    XOR2x2 4
    AO21x1 6
    AOI21x1 12
    AOI22x1 4
    OA21x2 14
    OAI21x1 4
    OAI22x1 4
}
set gates {}
dict for {cell count} $spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare gates: no cell ${cell}_ASAP7_75t_L"
    }
    for {set index 0} {$index < $count} {incr index} {
        lappend gates $master
    }
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
set tie_fanout 16 ;# inputs a tie cell
set cluster_count 10 ;# clusters a port band

# RULE-LANE REGION

# The same strip as in place_regions.tcl, cut into the four port bands.
set lane_right 0
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *rule_lane* [$inst getName]]} continue
    set box [$inst getBBox]
    set lane_right [expr {max($lane_right, [$box xMax])}]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[llength $macro_boxes] != 4} {
    error "spare gates: found [llength $macro_boxes] rule macros, expected 4"
}
set dbu [$block getDbUnitsPerMicron]
set region_left [$core xMin]
set region_right [expr {$lane_right + round(12.0 * $dbu)}]
set band_height [expr {([$core yMax] - [$core yMin]) / 4}]

# SUPPLIES

# Supply pins are joined here, because global_connect later in the flow
# skips dont_touch cells.
set supply_nets [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
dict for {type net} $supply_nets {
    if {$net eq "NULL"} {
        error "spare gates: no supply net for $type"
    }
}

proc connect_supplies {inst supply_nets} {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supply_nets $type]} {
            $iterm connect [dict get $supply_nets $type]
        }
    }
}

# CELL PLACEMENT

# Cells of a cluster are laid in rows of about 4 um from the cluster point.
# Detailed placement then moves them onto free sites nearby.
proc place_in_cluster {inst point offset core_bottom} {
    set block [ord::get_db_block]
    set row_height [[[$inst getMaster] getSite] getHeight]
    set row_width [expr {round(4.0 * [$block getDbUnitsPerMicron])}]
    lassign $point x y
    set x [expr {$x + $offset % $row_width}]
    set y [expr {$y + ($offset / $row_width) * $row_height}]
    set y [expr {$core_bottom + (($y - $core_bottom) / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# BANKS

# Every input is tied low, outputs are left open, and the gates and their
# tie nets are dont_touch, so that repair leaves them alone. No spare flop
# is made. A dont_touch flop stops the clock tree, and a flop with a tied
# clock would have to be moved onto a leaf by the ECO anyway, so the ECO
# adds the few flops that it needs.
set spare_count 0
set tie_count 0
set tie_nets {}
for {set band 0} {$band < 4} {incr band} {

    # Five rows of clusters, each row with one cluster halfway between the
    # region's west edge and the band's rule macro, and one halfway between
    # the macro and the region's east edge.
    set bottom [expr {[$core yMin] + $band * $band_height}]
    set macro ""
    foreach box $macro_boxes {
        set middle [expr {([lindex $box 1] + [lindex $box 3]) / 2}]
        if {$middle >= $bottom && $middle < $bottom + $band_height} {
            set macro $box
        }
    }
    if {$macro eq ""} {
        error "spare gates: no rule macro in port band $band"
    }
    lassign $macro x0 y0 x1 y1
    set west [expr {($region_left + $x0) / 2}]
    set east [expr {($x1 + $region_right) / 2}]
    set rows [expr {$cluster_count / 2}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        set y [expr {$bottom + ($row * 2 + 1) * $band_height / ($rows * 2)}]
        lappend points [list $west $y] [list $east $y]
    }

    set clusters [lrepeat [llength $points] {}]
    set index 0
    foreach master $gates {
        set cluster [expr {$index % [llength $points]}]
        lset clusters $cluster [concat [lindex $clusters $cluster] [list $master]]
        incr index
    }

    set index 0
    set tie_index 0
    for {set cluster 0} {$cluster < [llength $points]} {incr cluster} {
        set point [lindex $points $cluster]
        set offset 0
        set tie_net ""
        set tie_load $tie_fanout
        foreach master [lindex $clusters $cluster] {
            set inst [odb::dbInst_create $block $master spare_port${band}_$index]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                if {$tie_load >= $tie_fanout} {
                    set tie [odb::dbInst_create $block $tie_master spare_tie_port${band}_$tie_index]
                    set tie_net [odb::dbNet_create $block spare_tie_port${band}_${tie_index}_net]
                    [$tie findITerm L] connect $tie_net
                    connect_supplies $tie $supply_nets
                    $tie setDoNotTouch 1
                    lappend tie_nets $tie_net
                    place_in_cluster $tie $point $offset [$core yMin]
                    incr offset [$tie_master getWidth]
                    incr tie_index
                    incr tie_count
                    set tie_load 0
                }
                [$inst findITerm [$mterm getName]] connect $tie_net
                incr tie_load
            }
            connect_supplies $inst $supply_nets
            $inst setDoNotTouch 1
            place_in_cluster $inst $point $offset [$core yMin]
            incr offset [$master getWidth]
            incr index
            incr spare_count
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
puts "spare gates: $spare_count gates and $tie_count tie cells in the four port bands of the rule-lane region"

# SPARE GRID

# Clusters of spare gates over the rest of the block, so that a metal-only
# revision finds a gate within 25 um of every placed logic cell. Points go
# first down the middle of the two trace-store pin channels at 25 um steps,
# whatever the density there, because the channels hold the line and read
# registers and are walled in by macros. The rest lie on a 25 um grid over
# the open standard-cell area, the rule-lane region included, and are moved
# off any spot above 70% local density.
set grid_pitch [expr {round(25.0 * $dbu)}]
set grid_mix {INVx2 BUFx2 NAND2x2 NOR2x2 AND2x2 OR2x2 AO21x2 OA21x2 AOI22x1 XOR2x2}
set grid_masters {}
set grid_inputs 0
foreach cell $grid_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_L]
    if {$master eq "NULL"} {
        error "spare grid: no cell ${cell}_ASAP7_75t_L"
    }
    lappend grid_masters $master
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
            incr grid_inputs
        }
    }
}
set grid_tie_fanout [expr {($grid_inputs + 1) / 2}] ;# two ties a cluster

# Macro keep-outs
set ::spare_keepouts {}
set halo [expr {round(2.16 * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::spare_keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_box {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}
proc in_keepout {x y} {
    foreach box $::spare_keepouts {
        if {[in_box $x $y $box]} {
            return 1
        }
    }
    return 0
}

# Pin channels
set columns {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![regexp {bank\d_slice(\d)} [$inst getName] -> slice]} continue
    set box [$inst getBBox]
    dict lappend columns $slice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
if {[dict size $columns] != 4} {
    error "spare grid: found [dict size $columns] trace-store columns, expected 4"
}
proc column_extent {boxes} {
    set x0 [lindex $boxes 0 0]; set y0 [lindex $boxes 0 1]
    set x1 [lindex $boxes 0 2]; set y1 [lindex $boxes 0 3]
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        set x0 [expr {min($x0, $bx0)}]; set y0 [expr {min($y0, $by0)}]
        set x1 [expr {max($x1, $bx1)}]; set y1 [expr {max($y1, $by1)}]
    }
    list $x0 $y0 $x1 $y1
}
set extents [lsort -integer -index 0 [lmap slice [dict keys $columns] {column_extent [dict get $columns $slice]}]]
set channels {}
foreach {west east} {0 1 2 3} {
    lassign [lindex $extents $west] -> west_bottom x0 west_top
    lassign [lindex $extents $east] x1 east_bottom -> east_top
    set y0 [expr {min($west_bottom, $east_bottom)}]
    set y1 [expr {max($west_top, $east_top)}]
    if {$x1 - $x0 < round(8.0 * $dbu)} {
        error "spare grid: columns $west and $east leave no pin channel"
    }
    lappend channels [list $x0 $y0 $x1 $y1]
}

set points {}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    for {set y [expr {$y1 - $grid_pitch / 2}]} {$y > $y0} {incr y -$grid_pitch} {
        lappend points [list $x $y channel]
    }
}

# Local density on the global placement, in 2 um bins
set ::spare_bin [expr {round(2.0 * $dbu)}]
array set ::spare_bin_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set key [expr {([$box xMin] + [$box xMax]) / 2 / $::spare_bin}],[expr {([$box yMin] + [$box yMax]) / 2 / $::spare_bin}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[info exists ::spare_bin_area($key)]} {
        set ::spare_bin_area($key) [expr {$::spare_bin_area($key) + $area}]
    } else {
        set ::spare_bin_area($key) $area
    }
}
proc local_density {x y} {
    global spare_bin spare_bin_area
    set bin $spare_bin
    set area 0.0
    set bins 0
    set column [expr {$x / $bin}]
    set row [expr {$y / $bin}]
    for {set i -2} {$i <= 2} {incr i} {
        for {set j -2} {$j <= 2} {incr j} {
            set cx [expr {($column + $i) * $bin + $bin / 2}]
            set cy [expr {($row + $j) * $bin + $bin / 2}]
            if {[in_keepout $cx $cy]} continue
            incr bins
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists spare_bin_area($key)]} {
                set area [expr {$area + $spare_bin_area($key)}]
            }
        }
    }
    if {$bins == 0} {
        return 1.0
    }
    expr {$area / ($bins * double($bin) * $bin)}
}

# Open-area grid

# The grid starts half a pitch in from the core's west and south edges.
# Where it ends more than 15 um short of the east or north edge, one more
# line goes a quarter pitch in from that edge, so that cells against the
# edge stay within reach (the east edge is 17.4 um beyond the last column).
proc grid_lines {low high pitch} {
    set lines {}
    for {set line [expr {$low + $pitch / 2}]} {$line < $high} {incr line $pitch} {
        lappend lines $line
    }
    if {$high - [lindex $lines end] > 0.6 * $pitch} {
        lappend lines [expr {$high - $pitch / 4}]
    }
    return $lines
}
set grid_moved 0
foreach x [grid_lines [$core xMin] [$core xMax] $grid_pitch] {
    foreach y [grid_lines [$core yMin] [$core yMax] $grid_pitch] {
        if {[in_keepout $x $y]} continue
        set in_channel 0
        foreach channel $channels {
            if {[in_box $x $y $channel]} {
                set in_channel 1
            }
        }
        if {$in_channel} continue
        if {[local_density $x $y] > 0.70} {
            set best ""
            set best_density 0.70
            set step [expr {round(1.0 * $dbu)}]
            for {set dx -6} {$dx <= 6} {incr dx} {
                for {set dy -6} {$dy <= 6} {incr dy} {
                    set px [expr {$x + $dx * $step}]
                    set py [expr {$y + $dy * $step}]
                    if {[in_keepout $px $py]} continue
                    set density [local_density $px $py]
                    if {$density < $best_density} {
                        set best [list $px $py]
                        set best_density $density
                    }
                }
            }
            if {$best ne ""} {
                lassign $best x_moved y_moved
                lappend points [list $x_moved $y_moved moved]
                incr grid_moved
                continue
            }
        }
        lappend points [list $x $y grid]
    }
}

# Clusters
set grid_count 0
set grid_tie_count 0
set core_bottom [$core yMin]
set cluster 0
foreach point $points {
    lassign $point x y
    set offset 0
    set tie_load $grid_tie_fanout
    set tie_index 0
    set gate_index 0
    foreach master $grid_masters {
        set inst [odb::dbInst_create $block $master spare_grid${cluster}_$gate_index]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
            if {$tie_load >= $grid_tie_fanout} {
                set tie [odb::dbInst_create $block $tie_master spare_tie_grid${cluster}_$tie_index]
                set tie_net [odb::dbNet_create $block spare_tie_grid${cluster}_${tie_index}_net]
                [$tie findITerm L] connect $tie_net
                connect_supplies $tie $supply_nets
                $tie setDoNotTouch 1
                lappend tie_nets $tie_net
                place_in_cluster $tie [list $x $y] $offset $core_bottom
                incr offset [$tie_master getWidth]
                incr tie_index
                incr grid_tie_count
                set tie_load 0
            }
            [$inst findITerm [$mterm getName]] connect $tie_net
            incr tie_load
        }
        connect_supplies $inst $supply_nets
        $inst setDoNotTouch 1
        place_in_cluster $inst [list $x $y] $offset $core_bottom
        incr offset [$master getWidth]
        incr gate_index
        incr grid_count
    }
    incr cluster
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
set channel_count [llength [lsearch -all -index 2 $points channel]]
puts "spare grid: $cluster clusters ($channel_count in the pin channels, $grid_moved moved off dense spots), $grid_count gates and $grid_tie_count tie cells"
