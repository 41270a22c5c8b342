set odb_file build/flow/ptu_placed.odb
set config_file flow/config.mk
if {[info exists ::env(PTU_ODB)]} {
    set odb_file $::env(PTU_ODB)
}
if {[info exists ::env(PTU_FLOW_CONFIG)]} {
    set config_file $::env(PTU_FLOW_CONFIG)
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL: $message"
    incr failures
}
proc pass {message} {
    puts "pass: $message"
}

read_db $odb_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
proc um {value} {
    ord::dbu_to_microns $value
}

# FLOW SETTINGS

set settings {}
set config [open $config_file]
while {[gets $config line] >= 0} {
    if {[regexp {^export\s+(\w+)\s*\??:?=\s*(.*?)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
close $config
foreach key {DIE_AREA CORE_AREA} {
    if {![dict exists $settings $key]} {
        fail "$key is not set in $config_file: the outline is fixed at RTL freeze"
    }
}
# The floorplan's utilization, from which the fixed outline was computed.
set target 54
foreach {key expected} {
    MIN_ROUTING_LAYER M2
    MAX_ROUTING_LAYER M7
} {
    if {![dict exists $settings $key]} {
        fail "$key is not set in $config_file"
    } elseif {[dict get $settings $key] ne $expected} {
        fail "$key is [dict get $settings $key] in $config_file, expected $expected"
    }
}
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]

# OUTLINE AND UTILIZATION

set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_right [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set aspect [expr {$core_height / $core_width}]
if {abs($aspect / 1.6 - 1.0) > 0.01} {
    fail [format "core aspect %.3f is not 1.6 within 1%%" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

set cell_area 0.0
set macro_area 0.0
set unplaced {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
    }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
if {$utilization > $target + 10.0} {
    fail [format "utilization %.1f%% is more than 10 points over the floorplan's %s%%" $utilization $target]
} else {
    pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" $utilization $cell_area $macro_area]
}
if {[llength $unplaced]} {
    fail "[llength $unplaced] instances are not placed, first [lindex $unplaced 0]"
} else {
    pass "every instance is placed"
}

# MACROS

set macro_failures $failures
set rule_macros {}
set trace_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[regexp {rule_lane(\d)} $name -> lane]} {
        dict set rule_macros $lane $inst
    } elseif {[regexp {bank(\d)_slice(\d)} $name -> bank slice]} {
        dict set trace_macros $bank,$slice $inst
    } else {
        fail "macro $name is neither a rule table nor a trace bank"
    }
}
if {[dict size $rule_macros] != 4 || [dict size $trace_macros] != 16} {
    fail "found [dict size $rule_macros] rule and [dict size $trace_macros] trace macros, expected 4 and 16"
}

set m4 [$tech findLayer M4]
set m4_pitch [um [$m4 getPitch]]
set m4_offset 0.012
proc check_macro {inst orientation} {
    global core_left core_right core_bottom core_top m4_pitch m4_offset
    set name [$inst getName]
    set box [$inst getBBox]
    if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $core_right ||
        [um [$box yMin]] < $core_bottom || [um [$box yMax]] > $core_top} {
        fail "macro $name lies outside the core"
    }
    if {[$inst getOrient] ne $orientation} {
        fail "macro $name is [$inst getOrient], designed $orientation"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    set pin_box [lindex [lindex [[$inst findITerm {addr_in[0]}] getGeometries] 0] 1]
    set track [expr {([um [$pin_box yMin]] + [um [$pin_box yMax]]) / 2.0 - $m4_offset}]
    if {abs($track / $m4_pitch - round($track / $m4_pitch)) > 0.001} {
        fail "macro $name has its pins off the M4 tracks"
    }
}

set band [expr {$core_height / 4.0}]
dict for {lane inst} $rule_macros {
    check_macro $inst MX
    set middle [expr {([um [[$inst getBBox] yMin]] + [um [[$inst getBBox] yMax]]) / 2.0}]
    if {int(($middle - $core_bottom) / $band) != $lane} {
        fail "rule macro of lane $lane is not in its engine's band"
    }
    set inset [expr {[um [[$inst getBBox] xMin]] - $core_left}]
    if {$inset < 15.0 || $inset > 25.0} {
        fail [format "rule macro of lane %s is %.1f um in from the west edge, designed about 20" $lane $inset]
    }
}

set column_orientation {R180 MX R180 MX}
set last_column -1
for {set slice 0} {$slice < 4} {incr slice} {
    set last_bank -1
    for {set bank 0} {$bank < 4} {incr bank} {
        if {![dict exists $trace_macros $bank,$slice]} continue
        set inst [dict get $trace_macros $bank,$slice]
        check_macro $inst [lindex $column_orientation $slice]
        set box [$inst getBBox]
        if {[$box yMin] <= $last_bank} {
            fail "trace bank $bank of slice $slice is not north of bank [expr {$bank - 1}]"
        }
        set last_bank [$box yMin]
        if {$bank == 0} {
            if {[$box xMin] <= $last_column} {
                fail "trace slice $slice is not east of slice [expr {$slice - 1}]"
            }
            set last_column [$box xMin]
        }
    }
}

# Macros overlap neither each other nor a standard cell inside their halos.
set macros [concat [dict values $rule_macros] [dict values $trace_macros]]
set halo_boxes {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend halo_boxes [list $inst \
        [expr {[um [$box xMin]] - $halo_x}] [expr {[um [$box yMin]] - $halo_y}] \
        [expr {[um [$box xMax]] + $halo_x}] [expr {[um [$box yMax]] + $halo_y}]]
}
foreach first $macros {
    foreach second $macros {
        if {$first eq $second} continue
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set x0 [um [$box xMin]]
    set y0 [um [$box yMin]]
    set x1 [um [$box xMax]]
    set y1 [um [$box yMax]]
    foreach halo $halo_boxes {
        lassign $halo macro hx0 hy0 hx1 hy1
        if {$x0 < $hx1 && $hx0 < $x1 && $y0 < $hy1 && $hy0 < $y1} {
            incr intruders
            if {$intruders <= 5} {
                fail "cell [$inst getName] lies inside the halo of [$macro getName]"
            }
        }
    }
}
if {$intruders > 5} {
    fail "$intruders cells in all lie inside macro halos"
}
if {$failures == $macro_failures} {
    pass "20 macros inside the core, on the M4 tracks, oriented as designed, halos of $halo_x x $halo_y um clear"
}

# RULE-LANE DENSITY

set lane_right 0
foreach inst [dict values $rule_macros] {
    set lane_right [expr {max($lane_right, [um [[$inst getBBox] xMax]])}]
}
set region_right [expr {$lane_right + 12.0}]
set region_area [expr {($region_right - $core_left) * $core_height}]
set lane_cells 0.0
set lane_spares 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set overlap [expr {max(0.0, min([um [$box xMax]], $region_right) - max([um [$box xMin]], $core_left))}]
    set area [expr {$overlap * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set region_area [expr {$region_area - $area}]
    } elseif {![regexp {^(FILL|DECAP)} [$master getName]]} {
        set lane_cells [expr {$lane_cells + $area}]
        if {[string match spare_* [$inst getName]]} {
            set lane_spares [expr {$lane_spares + $area}]
        }
    }
}
set lane_density [expr {100.0 * $lane_cells / $region_area}]
set spare_density [expr {100.0 * $lane_spares / $region_area}]
if {$lane_density >= 60.0} {
    fail [format "rule-lane region is %.1f%% full (spare gates and ties %.2f%%), limit 60%%" $lane_density $spare_density]
} else {
    pass [format "rule-lane region %.1f%% full (spare gates and ties %.2f%%)" $lane_density $spare_density]
}

# SPARE GATES

# Two sets of spare gates serve the revisions. The bank holds the same 170
# gates in each port band of the rule-lane region. The grid holds clusters
# of the same ten gates and two tie cells, down the trace store's pin
# channels and over the open standard-cell area. In both, no gate is
# a flop, every gate is LVT, every input is on a tie cell of its own band or
# cluster, outputs are open, and gates, ties and tie nets are dont_touch.
set spare_per_band 170
set grid_gates 10 ;# a cluster
set grid_ties 2 ;# a cluster
set tie_fanout [dict create port 16 grid 11] ;# inputs a spare tie net
set spare_faults [dict create]
set spare_set_faults [dict create port 0 grid 0]
proc spare_fault {set kind message} {
    global spare_faults spare_set_faults
    dict incr spare_faults $kind
    dict incr spare_set_faults $set
    if {[dict get $spare_faults $kind] <= 3} {
        fail $message
    }
}
proc spare_group {set group} {
    expr {$set eq "port" ? "port band $group" : "grid cluster $group"}
}

# A revision that takes spares names them in its plan (PTU_SPARES_TAKEN):
# each pin of a taken spare must then be on the net that the plan gives it.
set taken [dict create]
if {[info exists ::env(PTU_SPARES_TAKEN)] && $::env(PTU_SPARES_TAKEN) ne ""} {
    set file [open $::env(PTU_SPARES_TAKEN)]
    while {[gets $file line] >= 0} {
        set fields [split $line " "]
        if {[lindex $fields 0] ne "spare"} continue
        set pins [dict create [lindex $fields 2] [lindex $fields 3]]
        foreach assignment [lrange $fields 4 end] {
            lassign [split $assignment =] pin net
            dict set pins $pin $net
        }
        dict set taken [lindex $fields 1] $pins
    }
    close $file
}
set taken_count [dict create port 0 grid 0]
set spare_masters [dict create]
set spare_count [dict create port 0 grid 0]
set tie_count [dict create port 0 grid 0]
set cluster_ties [dict create]
set free_spares {}
set worst_tie [dict create port "" grid ""]
set worst_tie_fanout [dict create port -1 grid -1]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(tie_)?(port|grid)(\d+)_\d+$} $name -> tie set group]} continue
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {$set eq "port"} {
        set middle [expr {([um [$box yMin]] + [um [$box yMax]]) / 2.0}]
        if {[um [$box xMin]] < $core_left || [um [$box xMax]] > $region_right} {
            spare_fault port region "spare $name lies outside the rule-lane region"
        } elseif {int(($middle - $core_bottom) / $band) != $group} {
            spare_fault port band "spare $name lies outside port band $group"
        }
    }
    if {![$inst isDoNotTouch]} {
        spare_fault $set touch "spare $name is not dont_touch"
    }

    # Ties and their fanout
    if {$tie ne ""} {
        dict incr tie_count $set
        dict incr cluster_ties $set$group
        if {![string match TIE* [$master getName]]} {
            spare_fault $set tie "spare tie $name is a [$master getName]"
        }
        set fanout 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr fanout
                }
            }
        }
        if {$fanout > [dict get $tie_fanout $set]} {
            spare_fault $set fanout "spare tie $name drives $fanout inputs, limit [dict get $tie_fanout $set]"
        }
        if {$fanout > [dict get $worst_tie_fanout $set]} {
            dict set worst_tie_fanout $set $fanout
            dict set worst_tie $set $name
        }
        continue
    }

    # Gates
    dict incr spare_count $set
    dict lappend spare_masters $set$group [$master getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [$master getName]]} {
        spare_fault $set flop "spare $name is a [$master getName]"
    }
    if {![string match *_ASAP7_75t_L [$master getName]]} {
        spare_fault $set vt "spare $name is a [$master getName], not LVT"
    }
    if {[dict exists $taken $name]} {
        dict incr taken_count $set
        dict for {pin wanted} [dict get $taken $name] {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            if {$net eq "NULL" || [string map {\\ {}} [$net getName]] ne [string map {\\ {}} $wanted]} {
                spare_fault $set taken "taken spare pin $name/$pin is not on net $wanted"
            }
        }
        continue
    }
    lappend free_spares [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin "$name/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL"} {
                spare_fault $set output "spare output $pin is on net [$net getName]"
            }
            continue
        }
        set driver ""
        if {$net ne "NULL"} {
            foreach other [$net getITerms] {
                if {[$other isOutputSignal]} {
                    set driver [$other getInst]
                }
            }
        }
        if {$driver eq "" || ![string match TIE* [[$driver getMaster] getName]] ||
            ![string match spare_tie_$set${group}_* [$driver getName]]} {
            spare_fault $set input "spare input $pin is not on a tie cell of [spare_group $set $group]"
        } elseif {![$net isDoNotTouch]} {
            spare_fault $set touch "tie net [$net getName] is not dont_touch"
        }
    }
}
dict for {kind count} $spare_faults {
    if {$count > 3} {
        fail "$count spare faults of kind $kind in all"
    }
}

# Bank mix
set mix ""
for {set port 0} {$port < 4} {incr port} {
    set masters {}
    if {[dict exists $spare_masters port$port]} {
        set masters [lsort [dict get $spare_masters port$port]]
    }
    if {[llength $masters] != $spare_per_band} {
        spare_fault port count "port band $port has [llength $masters] spare gates, expected $spare_per_band"
    }
    if {$port == 0} {
        set mix $masters
    } elseif {$masters ne $mix} {
        spare_fault port mix "port band $port has another mix of spare gates than band 0"
    }
}
if {[dict get $spare_set_faults port] == 0} {
    set types [llength [lsort -unique $mix]]
    pass [format "spare bank: %d gates of %d types and %d tie cells, %d a port band, inside the rule-lane region, dont_touch, inputs tied but on the %d spares taken as planned" \
        [dict get $spare_count port] $types [dict get $tie_count port] $spare_per_band [dict get $taken_count port]]
}

# Grid clusters
set clusters {}
dict for {key masters} $spare_masters {
    if {[regexp {^grid(\d+)$} $key -> cluster]} {
        lappend clusters $cluster
    }
}
dict for {key count} $cluster_ties {
    if {[regexp {^grid(\d+)$} $key -> cluster] && $cluster ni $clusters} {
        spare_fault grid count "grid cluster $cluster has tie cells but no gates"
    }
}
set clusters [lsort -integer $clusters]
set grid_mix ""
if {![llength $clusters]} {
    spare_fault grid count "no spare grid cluster (spare_grid*) in the layout"
}
foreach cluster $clusters {
    set masters [lsort [dict get $spare_masters grid$cluster]]
    set ties [expr {[dict exists $cluster_ties grid$cluster] ? [dict get $cluster_ties grid$cluster] : 0}]
    if {[llength $masters] != $grid_gates || $ties != $grid_ties} {
        spare_fault grid count "grid cluster $cluster has [llength $masters] gates and $ties tie cells, expected $grid_gates and $grid_ties"
    }
    if {$grid_mix eq ""} {
        set grid_mix $masters
        set first_cluster $cluster
    } elseif {$masters ne $grid_mix} {
        spare_fault grid mix "grid cluster $cluster has another mix of spare gates than cluster $first_cluster"
    }
}
if {[dict get $spare_set_faults grid] == 0} {
    pass [format "spare grid: %d clusters, %d gates of %d types and %d tie cells, LVT, dont_touch, no flop, inputs tied to their own cluster but on the %d spares taken as planned" \
        [llength $clusters] [dict get $spare_count grid] [llength [lsort -unique $grid_mix]] [dict get $tie_count grid] [dict get $taken_count grid]]
}
set found [expr {[dict get $taken_count port] + [dict get $taken_count grid]}]
if {$found != [dict size $taken]} {
    fail "[dict size $taken] spares in the plan, $found of them found"
}

# Tie fanout
foreach set {port grid} {
    set title [expr {$set eq "port" ? "bank" : "grid"}]
    if {[dict get $worst_tie $set] eq ""} {
        fail "no $title spare tie cell found"
    } elseif {[dict get $worst_tie_fanout $set] <= [dict get $tie_fanout $set]} {
        pass "$title spare tie nets: at most [dict get $tie_fanout $set] inputs each, the most [dict get $worst_tie_fanout $set] on [dict get $worst_tie $set]"
    }
}

# SPARE REACH

# Every logic cell must lie within 25 um (Manhattan, centre to centre) of a
# free spare gate of the bank or the grid. The free gates are binned on a
# 10 um grid, and the search grows ring by ring around a cell's bin until
# the nearest gate found is closer than any gate outside the rings can be.
set reach 25.0
set bin_size [expr {round(10.0 * [$block getDbUnitsPerMicron])}]
set spare_bins [dict create]
foreach spare $free_spares {
    lassign $spare x y name
    dict lappend spare_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $x $y $name
}
set ring_limit [expr {max([$core dx], [$core dy]) / $bin_size + 2}]
proc nearest_spare {x y} {
    global spare_bins bin_size ring_limit
    set column [expr {$x / $bin_size}]
    set row [expr {$y / $bin_size}]
    set best -1
    set best_name ""
    for {set ring 0} {$ring <= $ring_limit} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            set step [expr {abs($i - $column) == $ring ? 1 : 2 * $ring}]
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j $step} {
                if {![dict exists $spare_bins $i,$j]} continue
                foreach {spare_x spare_y name} [dict get $spare_bins $i,$j] {
                    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                        set best_name $name
                    }
                }
            }
        }
        if {$best >= 0 && $best <= $ring * $bin_size} break
    }
    list $best $best_name
}

set logic_cells 0
set far_cells 0
set worst_distance -1
set worst_cell ""
set worst_spare ""
if {![llength $free_spares]} {
    fail "no free spare gate to measure the reach from"
} else {
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE" || ![$inst isPlaced]} continue
        if {[regexp {^(TIE|TAPCELL|FILLER|DECAP)} [$master getName]]} continue
        set name [$inst getName]
        if {[string match spare_* $name] && ![dict exists $taken $name]} continue
        incr logic_cells
        set box [$inst getBBox]
        lassign [nearest_spare [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] distance spare
        set distance [um $distance]
        if {$distance > $reach} {
            incr far_cells
        }
        if {$distance > $worst_distance} {
            set worst_distance $distance
            set worst_cell $inst
            set worst_spare $spare
        }
    }
    set box [$worst_cell getBBox]
    set worst [format "%.2f um from %s, at %s (%s, x %.2f y %.2f um)" $worst_distance $worst_spare \
        [$worst_cell getName] [[$worst_cell getMaster] getName] [um [$box xMin]] [um [$box yMin]]]
    if {$far_cells} {
        fail "$far_cells of $logic_cells logic cells are more than $reach um from a free spare gate, the worst $worst"
    } else {
        pass "spare reach: $logic_cells logic cells within $reach um of a free spare gate, the worst $worst"
    }
}

# Cell density in a 10 x 10 um window around each grid cluster, for the
# record: the clusters' own cells are counted, and macro area is left out
# of the window.
set window [expr {round(5.0 * [$block getDbUnitsPerMicron])}]
set cluster_points [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(tie_)?grid(\d+)_\d+$} [$inst getName] -> tie cluster]} {
        set box [$inst getBBox]
        dict lappend cluster_points $cluster [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
set cell_bins [dict create]
set macro_boxes {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced]} continue
    if {[$master isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict lappend cell_bins [expr {$x / $bin_size}],[expr {$y / $bin_size}] $x $y \
        [expr {double([$master getWidth]) * [$master getHeight]}]
}
set densities {}
dict for {cluster points} $cluster_points {
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set x [expr {$sum_x / [llength $points]}]
    set y [expr {$sum_y / [llength $points]}]
    set x0 [expr {max($x - $window, [$core xMin])}]
    set x1 [expr {min($x + $window, [$core xMax])}]
    set y0 [expr {max($y - $window, [$core yMin])}]
    set y1 [expr {min($y + $window, [$core yMax])}]
    set open [expr {double($x1 - $x0) * ($y1 - $y0)}]
    foreach box $macro_boxes {
        lassign $box bx0 by0 bx1 by1
        set overlap_x [expr {min($x1, $bx1) - max($x0, $bx0)}]
        set overlap_y [expr {min($y1, $by1) - max($y0, $by0)}]
        if {$overlap_x > 0 && $overlap_y > 0} {
            set open [expr {$open - double($overlap_x) * $overlap_y}]
        }
    }
    set area 0.0
    for {set i [expr {$x0 / $bin_size}]} {$i <= $x1 / $bin_size} {incr i} {
        for {set j [expr {$y0 / $bin_size}]} {$j <= $y1 / $bin_size} {incr j} {
            if {![dict exists $cell_bins $i,$j]} continue
            foreach {cell_x cell_y cell_area} [dict get $cell_bins $i,$j] {
                if {$cell_x >= $x0 && $cell_x < $x1 && $cell_y >= $y0 && $cell_y < $y1} {
                    set area [expr {$area + $cell_area}]
                }
            }
        }
    }
    if {$open > 0} {
        lappend densities [list [expr {100.0 * $area / $open}] $cluster]
    }
}
if {[llength $densities]} {
    set sorted [lsort -real -index 0 $densities]
    set total 0.0
    foreach entry $sorted {
        set total [expr {$total + [lindex $entry 0]}]
    }
    puts [format "spare grid: cell density around %d clusters (10 x 10 um) %.1f%% on average, %.1f%% at least (cluster %s), %.1f%% at most (cluster %s)" \
        [llength $sorted] [expr {$total / [llength $sorted]}] [lindex $sorted 0 0] [lindex $sorted 0 1] \
        [lindex $sorted end 0] [lindex $sorted end 1]]
}

# REVISION ID

# Each bit of the revision field has a TIEHI and a TIELO side by side and a
# scan flop whose D is on the tie of the bit's value in this level's
# PTU_ID. The level gives its revision in PTU_REVISION (0x04 by default).
# The other tie of each pair has its output open.
set revision 0x04
if {[info exists ::env(PTU_REVISION)] && $::env(PTU_REVISION) ne ""} {
    set revision $::env(PTU_REVISION)
}
set pair_reach 5.0 ;# um, pair centre to flop centre
set revision_failures $failures
set revision_ties [dict create]
set revision_flops [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^u_regs\.u_revision_id\.g_bit\[(\d+)\]\.u_tie_(high|low)$} $name -> bit kind]} {
        dict set revision_ties $bit,$kind $inst
    } elseif {[regexp {^u_regs\.u_revision_id\.revision\[(\d+)\]} $name -> bit]} {
        dict set revision_flops $bit $inst
    }
}
if {[dict size $revision_ties] != 16 || [dict size $revision_flops] != 8} {
    fail "found [dict size $revision_ties] revision ties and [dict size $revision_flops] revision flops, expected 16 and 8"
}

proc driver_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}
proc loads_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set loads [llength [$net getBTerms]]
    foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
            incr loads
        }
    }
    return $loads
}
proc tie_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

if {![string is integer -strict $revision] || $revision < 0 || $revision > 255} {
    fail "PTU_REVISION is $revision, not a revision value from 0x00 to 0xff"
} elseif {[dict size $revision_ties] + [dict size $revision_flops] > 0} {
    for {set bit 0} {$bit < 8} {incr bit} {
        if {![dict exists $revision_ties $bit,high] || ![dict exists $revision_ties $bit,low] ||
            ![dict exists $revision_flops $bit]} {
            fail "revision bit $bit lacks a tie or its flop"
            continue
        }
        set value [expr {($revision >> $bit) & 1}]
        set high [dict get $revision_ties $bit,high]
        set low [dict get $revision_ties $bit,low]
        set flop [dict get $revision_flops $bit]
        set used [expr {$value ? $high : $low}]
        set unused [expr {$value ? $low : $high}]
        set used_kind [expr {$value ? "high" : "low"}]

        # Cells
        foreach {inst pattern} [list $high TIEHI* $low TIELO*] {
            if {![string match $pattern [[$inst getMaster] getName]]} {
                fail "revision tie [$inst getName] is a [[$inst getMaster] getName]"
            }
            if {![$inst isDoNotTouch]} {
                fail "revision tie [$inst getName] is not dont_touch"
            }
            if {[tie_output $inst] eq ""} {
                fail "revision tie [$inst getName] has no output pin"
                continue
            }
        }
        if {![string match SDF* [[$flop getMaster] getName]]} {
            fail "revision flop [$flop getName] is a [[$flop getMaster] getName], not a scan flop"
        }

        # Pair side by side
        set high_box [$high getBBox]
        set low_box [$low getBBox]
        set site [[[$high getMaster] getSite] getWidth]
        set gap [expr {max([$low_box xMin] - [$high_box xMax], [$high_box xMin] - [$low_box xMax])}]
        if {[$high_box yMin] != [$low_box yMin]} {
            fail [format "revision ties of bit %d are in different rows (y %.3f and %.3f um)" \
                $bit [um [$high_box yMin]] [um [$low_box yMin]]]
        } elseif {$gap < 0} {
            fail "revision ties of bit $bit overlap"
        } elseif {$gap > $site} {
            fail [format "revision ties of bit %d are %.3f um apart in their row, more than one site" $bit [um $gap]]
        }

        # Flop D and tie outputs
        set d [$flop findITerm D]
        set net [expr {$d eq "NULL" ? "NULL" : [$d getNet]}]
        set driver [driver_of $net]
        if {$driver ne $used} {
            set found [expr {$driver eq "" ? "no driver" : [$driver getName]}]
            fail [format "revision flop %s has D on %s, expected u_tie_%s of bit %d for revision 0x%02x" \
                [$flop getName] $found $used_kind $bit $revision]
        } elseif {[loads_of [tie_output $used]] != 1} {
            fail "revision tie [$used getName] has [loads_of [tie_output $used]] loads, expected its flop's D alone"
        }
        if {[tie_output $unused] ne "" && [loads_of [tie_output $unused]] != 0} {
            fail "unused revision tie [$unused getName] has [loads_of [tie_output $unused]] loads, expected an open output"
        }

        lassign [centre $high] high_x high_y
        lassign [centre $low] low_x low_y
        lassign [centre $flop] flop_x flop_y
        set distance [expr {abs(($high_x + $low_x) / 2 - $flop_x) + abs(($high_y + $low_y) / 2 - $flop_y)}]
        puts [format "revision bit %d: value %d, D on u_tie_%s, ties %.3f um apart at y %.3f um, pair %.2f um from its flop" \
            $bit $value $used_kind [um $gap] [um [$high_box yMin]] [um $distance]]

        # The flop can move in later legalization, while its pair is fixed.
        if {[um $distance] > $pair_reach} {
            fail [format "revision pair of bit %d is %.2f um from its flop, limit %.1f um" $bit [um $distance] $pair_reach]
        }
    }
    if {$failures == $revision_failures} {
        pass [format "revision 0x%02x: 16 ties dont_touch, each pair side by side, each flop's D on the tie of its bit, the other tie open" $revision]
    }
}

# PINS

set die_left [$die xMin]
set die_bottom [$die yMin]
proc pin_of {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        fail "port $name is missing"
        return {}
    }
    set bpin [lindex [$bterm getBPins] 0]
    if {$bpin eq "" || [$bpin getPlacementStatus] eq "NONE"} {
        fail "port $name has no placed pin"
        return {}
    }
    set box [lindex [$bpin getBoxes] 0]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
}

proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            fail "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# West edge: engine 0's valid first at the south, each engine's data bits
# going north, engine 3 last.
set west_order {}
for {set engine 0} {$engine < 4} {incr engine} {
    lappend west_order {*}[ports_in_order [list trc${engine}_valid trc${engine}_data*]]
}
set last -1
set west_ok 1
foreach name $west_order {
    set pin [pin_of $name]
    if {![llength $pin]} {
        set west_ok 0
        continue
    }
    lassign $pin x0 y0 x1 y1 layer
    if {$x0 != $die_left} {
        fail "port $name is not on the west edge"
        set west_ok 0
    }
    if {$y0 <= $last} {
        fail "port $name is out of order on the west edge"
        set west_ok 0
    }
    set last $y0
}
if {$west_ok} {
    pass "[llength $west_order] transition pins on the west edge in engine and bit order"
}

# South edge: clk at the south-west corner, then the freeze group in the
# west third, AXI in the middle third and the test group in the east third.
set south_groups [list \
    clk {0.0 0.05} {clk} \
    freeze {0.0 0.34} {freeze freeze_cause* time_sync axi_clk_phase rst_n} \
    axi {0.33 0.67} {axi_rst_n axi_awaddr* axi_awvalid axi_awready axi_wdata* axi_wstrb* axi_wvalid axi_wready axi_bresp* axi_bvalid axi_bready axi_araddr* axi_arvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_rready} \
    test {0.66 1.0} {scan_en test_mode scan_in* scan_out*}]
set last -1
set south_ok 1
set south_count 0
foreach {group span patterns} $south_groups {
    lassign $span from to
    set from_x [expr {$core_left + $from * $core_width}]
    set to_x [expr {$core_left + $to * $core_width}]
    foreach name [ports_in_order $patterns] {
        incr south_count
        set pin [pin_of $name]
        if {![llength $pin]} {
            set south_ok 0
            continue
        }
        lassign $pin x0 y0 x1 y1 layer
        if {$y0 != $die_bottom} {
            fail "port $name is not on the south edge"
            set south_ok 0
        } elseif {[um $x0] < $from_x || [um $x1] > $to_x} {
            fail "port $name is outside the $group part of the south edge"
            set south_ok 0
        }
        if {$x0 <= $last} {
            fail "port $name is out of order on the south edge"
            set south_ok 0
        }
        set last $x0
    }
}
if {$south_ok} {
    pass "$south_count pins on the south edge, clock at the corner, groups in order"
}

set expected [expr {[llength $west_order] + $south_count}]
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$signal_ports != $expected} {
    fail "the block has $signal_ports signal ports, the pin plan places $expected"
}

# LAYERS

set max_signal [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]
set layers_ok 1
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set level [[$box getTechLayer] getRoutingLevel]
            if {[$bterm getSigType] in {POWER GROUND}} {
                if {[[$box getTechLayer] getName] ne "M9"} {
                    fail "supply pin [$bterm getName] is on [[$box getTechLayer] getName], not M9"
                    set layers_ok 0
                }
            } elseif {$level > $max_signal} {
                fail "signal pin [$bterm getName] is on [[$box getTechLayer] getName], above M7"
                set layers_ok 0
            }
        }
    }
}
# Routed signal wires are decoded shape by shape. A via counts on its top
# layer, so a via up from M7 counts as M8.
set decoder [odb::dbWireDecoder]
set end_decode $odb::dbWireDecoder_END_DECODE
set tech_via $odb::dbWireDecoder_TECH_VIA
set block_via $odb::dbWireDecoder_VIA
set routed_nets 0
set high_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $max_signal} {
                fail "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
                set layers_ok 0
            }
        }
    }
    set wire [$net getWire]
    if {$wire eq "NULL" || $wire eq ""} continue
    incr routed_nets
    set high {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
        if {$opcode == $tech_via} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $block_via} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $max_signal} {
            set high [$layer getName]
            break
        }
    }
    if {$high ne ""} {
        incr high_nets
        if {$high_nets <= 10} {
            fail "signal net [$net getName] has a routed wire on $high"
        }
        set layers_ok 0
    }
}
if {$high_nets > 10} {
    fail "[expr {$high_nets - 10}] more signal nets have routed wires above M7"
}
puts "routed signal nets read: $routed_nets, with a wire above M7: $high_nets"
foreach net {VDD VSS} {
    set found {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                dict set found [[$box getTechLayer] getName] 1
            }
        }
    }
    foreach layer {M8 M9} {
        if {![dict exists $found $layer]} {
            fail "$net has no strap on $layer"
            set layers_ok 0
        }
    }
}
if {$layers_ok} {
    pass "signal routing [dict get $settings MIN_ROUTING_LAYER] to M7 on $routed_nets routed nets, signal pins at or below M7, supply straps on M8 and M9, supply pins on M9"
}

if {$failures} {
    puts "check_floorplan: $failures failure(s)"
    exit 1
}
puts "check_floorplan: clean"
