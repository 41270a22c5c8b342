set ::clock_block [ord::get_db_block]
set ::clock_dbu [$::clock_block getDbUnitsPerMicron]

# Cells of the tree. The buffers from the clock pin down to the taps are
# SLVT: in LVT the same tree reached 400 ps at the slow corner. The leaves
# stay LVT. A leaf clock gate and a leaf buffer have nearly the same delay
# at every load from 10 to 50 fF, so gated and free flops arrive together
# when each leaf drives a cluster of similar size.
set ::clock_cells [dict create \
    trunk BUFx16f_ASAP7_75t_SL \
    centre BUFx24_ASAP7_75t_SL \
    branch BUFx24_ASAP7_75t_SL \
    region BUFx16f_ASAP7_75t_SL \
    tap BUFx16f_ASAP7_75t_SL \
    gate ICGx5_ASAP7_75t_L \
    divider ICGx8DC_ASAP7_75t_L \
    leaf BUFx5_ASAP7_75t_L \
    macro_gate ICGx5_ASAP7_75t_L]

set ::clock_cluster_size 24 ;# flops a leaf
set ::clock_cluster_span 45 ;# um, half perimeter of a leaf's box
set ::clock_cluster_reach 90 ;# um, half perimeter that even a small leaf keeps within
set ::clock_tap_size 12 ;# leaves a tap
set ::clock_tap_span 30 ;# um
set ::clock_region_size 6 ;# taps a region buffer
set ::clock_columns 4
set ::clock_rows 4
set ::clock_trunk_step 105 ;# um between trunk buffers

proc clock_master {role} {
    set master [[ord::get_db] findMaster [dict get $::clock_cells $role]]
    if {$master eq "NULL"} {
        error "clock tree: no cell [dict get $::clock_cells $role]"
    }
    return $master
}

proc microns {dbu} {
    expr {double($dbu) / $::clock_dbu}
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# New nets are marked as clock nets, since the parasitics estimate applies
# the clock wire resistance only to those.
proc new_clock_net {name} {
    set net [odb::dbNet_create $::clock_block $name]
    if {$net eq "NULL"} {
        error "clock tree: cannot create net $name"
    }
    $net setSigType CLOCK
    return $net
}

# Macros and their halos are kept clear. A point that falls on one moves
# west, east, south or north, whichever is nearest, until it is clear, and
# then onto the row and site grid.
proc on_macro {x y} {
    set halo 2.2
    foreach box $::clock_blockages {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 - $halo && $x < $x1 + $halo && $y > $y0 - $halo && $y < $y1 + $halo} {
            return 1
        }
    }
    return 0
}

proc free_spot {x y} {
    set x [expr {max($::clock_core_x0, min($::clock_core_x1 - 3.0, $x))}]
    set y [expr {max($::clock_core_y0, min($::clock_core_y1 - 0.3, $y))}]
    if {[on_macro $x $y]} {
        set best ""
        foreach direction {{-1 0} {1 0} {0 -1} {0 1}} {
            lassign $direction step_x step_y
            for {set distance 0.5} {$distance < 60} {set distance [expr {$distance + 0.5}]} {
                set new_x [expr {$x + $step_x * $distance}]
                set new_y [expr {$y + $step_y * $distance}]
                if {$new_x < $::clock_core_x0 || $new_x > $::clock_core_x1 - 3.0 || $new_y < $::clock_core_y0 || $new_y > $::clock_core_y1 - 0.3} break
                if {![on_macro $new_x $new_y]} {
                    if {$best eq "" || $distance < [lindex $best 0]} {
                        set best [list $distance $new_x $new_y]
                    }
                    break
                }
            }
        }
        if {$best eq ""} {
            error "clock tree: no free spot near ($x, $y)"
        }
        lassign $best distance x y
    }
    set site_x [expr {$::clock_core_x0 + round(($x - $::clock_core_x0) / 0.054) * 0.054}]
    set row_y [expr {$::clock_core_y0 + floor(($y - $::clock_core_y0) / 0.27) * 0.27}]
    list $site_x $row_y
}

proc place_cell {inst x y} {
    lassign [free_spot $x $y] x y
    $inst setLocation [expr {round($x * $::clock_dbu)}] [expr {round($y * $::clock_dbu)}]
    $inst setPlacementStatus PLACED
}

# A buffer of the tree at (x, y), driven from input_net. Returns its output net.
proc clock_buffer {role name input_net x y} {
    set inst [odb::dbInst_create $::clock_block [clock_master $role] $name]
    if {$inst eq "NULL"} {
        error "clock tree: cannot create $name"
    }
    place_cell $inst $x $y
    [$inst findITerm A] connect $input_net
    set output [new_clock_net ${name}_net]
    [$inst findITerm Y] connect $output
    return $output
}

# Sinks are split at the median of the longer side of their box until each
# part is small enough for one leaf. A part of a quarter of the size or less
# is not split further while its box is within the reach, so that few
# leaves drive one or two flops only. Beyond the reach it is split: in run
# release-1.0 a gate copy kept five flops and one more 108 um away, whose
# clock pin then read 93.5 ps of slew at the typical corner against 60 ps.
# A sink is {iterm x y}.
proc split_sinks {sinks size span {reach 1e6}} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    if {$count <= $size && ($width + $height <= $span || ($count <= $size / 4 && $width + $height <= $reach))} {
        return [list $sinks]
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -real -index $axis $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span $reach] [split_sinks [lrange $sorted $half end] $size $span $reach]
}

proc centroid {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

proc region_of {x y} {
    set column [expr {int(($x - $::clock_core_x0) / $::clock_column_width)}]
    set row [expr {int(($y - $::clock_core_y0) / $::clock_row_height)}]
    set column [expr {max(0, min($::clock_columns - 1, $column))}]
    set row [expr {max(0, min($::clock_rows - 1, $row))}]
    list $column $row
}

# Sinks split into leaves, each with the region of its middle: {region sinks}.
proc leaves_by_region {sinks} {
    set leaves {}
    foreach part [split_sinks $sinks $::clock_cluster_size $::clock_cluster_span $::clock_cluster_reach] {
        lappend leaves [list [region_of {*}[centroid $part]] $part]
    }
    return $leaves
}

proc is_clock_gate {inst} {
    string match ICG* [[$inst getMaster] getName]
}

# DESIGN DATA

set core [$::clock_block getCoreArea]
set ::clock_core_x0 [microns [$core xMin]]
set ::clock_core_y0 [microns [$core yMin]]
set ::clock_core_x1 [microns [$core xMax]]
set ::clock_core_y1 [microns [$core yMax]]
set ::clock_column_width [expr {($::clock_core_x1 - $::clock_core_x0) / $::clock_columns}]
set ::clock_row_height [expr {($::clock_core_y1 - $::clock_core_y0) / $::clock_rows}]

set ::clock_blockages {}
foreach inst [$::clock_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::clock_blockages [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
    }
}

set clock_port [$::clock_block findBTerm clk]
set clock_net [$clock_port getNet]
if {$clock_net eq "NULL"} {
    error "clock tree: the clk port has no net"
}
set port_box [$clock_port getBBox]
set port_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]

set divider ""
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[is_clock_gate $inst] && [string match *u_clock_divider* [$inst getName]]} {
        set divider $inst
    }
}
if {$divider eq ""} {
    error "clock tree: no clock gate of u_clock_divider on clk"
}
set divided_net [[$divider findITerm GCLK] getNet]

# SINKS

# Every load of clk and of axi_clk is sorted into free flops, macros and
# clock gates. Each gate's flops are then leaves of their own. A scan lockup
# latch is a sink like a flop. It sits on the clock net of the flop that
# launches into it, and so joins that flop's leaf or one beside it.
proc sort_loads {net} {
    set free {}
    set macros {}
    set gates {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst]} {
            lappend gates $inst
        } elseif {[[$inst getMaster] isBlock]} {
            lappend macros $iterm
        } else {
            lappend free [list $iterm {*}[pin_location $iterm]]
        }
    }
    list $free $macros $gates
}

lassign [sort_loads $clock_net] core_free core_macros core_gates
lassign [sort_loads $divided_net] divided_free divided_macros divided_gates
if {[llength $divided_macros]} {
    error "clock tree: macros on axi_clk are not handled"
}
set core_gates [lsearch -all -inline -not -exact $core_gates $divider]
puts [format "clock tree: clk has %d free flops, %d macros, %d gates; axi_clk has %d free flops, %d gates" \
    [llength $core_free] [llength $core_macros] [llength $core_gates] [llength $divided_free] [llength $divided_gates]]

foreach iterm [$clock_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}

# LEAVES

# Each gate is copied once for every leaf of its flops, so that one gate
# drives one cluster and no tree is needed behind it. The copies share the
# gate's enable net.
set ::clock_leaf_inputs {}

proc add_leaf_input {region iterm kind} {
    dict lappend ::clock_leaf_inputs $region [list $iterm $kind]
}

# The test enable reaches every scan flop through a buffer tree, so a net
# of that tree runs near every gate copy, and each gate takes the nearest
# one. On the net of the gate that it copies, a far copy saw 600 ps of
# slew.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc buffer_tree_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc buffer_tree_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend loads [list $net {*}[pin_location $iterm]]
            }
        }
    }
    return $loads
}

proc nearest_net {loads x y} {
    set best ""
    set best_distance 1e12
    foreach load $loads {
        lassign $load net load_x load_y
        set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc build_gate_leaves {gate parent_net} {
    set output_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set test_root [buffer_tree_root $test_enable]
    if {![dict exists $::test_enable_loads [$test_root getName]]} {
        dict set ::test_enable_loads [$test_root getName] [buffer_tree_loads $test_root]
    }
    set test_loads [dict get $::test_enable_loads [$test_root getName]]
    set sinks {}
    foreach iterm [$output_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {[is_clock_gate [$iterm getInst]]} {
            error "clock tree: gate [$gate getName] drives another gate"
        }
        lappend sinks [list $iterm {*}[pin_location $iterm]]
    }
    set index 0
    set leaves {}
    foreach leaf [leaves_by_region $sinks] {
        lassign $leaf region members
        if {$index == 0} {
            set inst $gate
            $inst swapMaster [clock_master gate]
            set net $output_net
        } else {
            set name [$gate getName]_copy_$index
            set inst [odb::dbInst_create $::clock_block [clock_master gate] $name]
            [$inst findITerm ENA] connect $enable
            set net [new_clock_net [$output_net getName]_copy_$index]
            [$inst findITerm GCLK] connect $net
            foreach member $members {
                set iterm [lindex $member 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr ::gate_copies
        }
        place_cell $inst {*}[centroid $members]
        set test_pin [$inst findITerm SE]
        if {[$test_pin getNet] ne "NULL"} {
            $test_pin disconnect
        }
        $test_pin connect [nearest_net $test_loads {*}[centroid $members]]
        lappend leaves [list $region [$inst findITerm CLK]]
        incr index
    }
    if {$parent_net ne ""} {
        foreach leaf $leaves {
            [lindex $leaf 1] connect $parent_net
        }
        return {}
    }
    return $leaves
}

proc build_free_leaves {sinks prefix parent_net} {
    set index 0
    set leaves {}
    foreach leaf [leaves_by_region $sinks] {
        lassign $leaf region members
        lassign [centroid $members] x y
        set inst [odb::dbInst_create $::clock_block [clock_master leaf] ${prefix}_$index]
        place_cell $inst $x $y
        set net [new_clock_net ${prefix}_${index}_net]
        [$inst findITerm Y] connect $net
        foreach member $members {
            set iterm [lindex $member 0]
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $net
        }
        if {$parent_net ne ""} {
            [$inst findITerm A] connect $parent_net
        } else {
            lappend leaves [list $region [$inst findITerm A]]
        }
        incr index
    }
    return $leaves
}

set ::gate_copies 0
set ::test_enable_loads [dict create]

# axi_clk behind the divider's gate
foreach iterm [$divided_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
    }
}
foreach gate $divided_gates {
    build_gate_leaves $gate $divided_net
}
build_free_leaves $divided_free clkleaf_axi $divided_net
set divided_loads {}
foreach iterm [$divided_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend divided_loads [list $iterm {*}[pin_location $iterm]]
    }
}
$divider swapMaster [clock_master divider]
place_cell $divider {*}[centroid $divided_loads]
lassign [pin_location [$divider findITerm CLK]] x y
add_leaf_input [region_of $x $y] [$divider findITerm CLK] divider

# Macro clocks

# Every macro has a clock gate of its own in the RTL. The gate sits beside
# the macro's clock pin and hangs on its region buffer, one stage ahead of
# the leaves, because an ICGx5 at a 25 fF pin is about 16 ps slower at SS
# than the BUFx12f that clocked each macro before and the tap stage takes
# about as much. A gate that drives anything but one macro clock pin stops
# the tree.
proc macro_gate_pin {gate} {
    set loads {}
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set macros {}
    foreach iterm $loads {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macros $iterm
        }
    }
    if {[llength $macros] == 0} {
        return ""
    }
    if {[llength $loads] != 1} {
        error "clock tree: macro gate [$gate getName] drives [llength $loads] pins, [llength $macros] of them on macros"
    }
    return [lindex $macros 0]
}

if {[llength $core_macros]} {
    error "clock tree: [llength $core_macros] macro clock pin(s) on clk without a gate of their own"
}
set macro_gates 0
set other_gates {}
foreach gate $core_gates {
    set macro_pin [macro_gate_pin $gate]
    if {$macro_pin eq ""} {
        lappend other_gates $gate
        continue
    }
    $gate swapMaster [clock_master macro_gate]
    lassign [pin_location $macro_pin] x y
    place_cell $gate $x $y
    lassign [pin_location [$gate findITerm CLK]] x y
    add_leaf_input [region_of $x $y] [$gate findITerm CLK] early
    puts [format "clock tree: macro gate %s at (%.1f, %.1f) drives %s/%s" [$gate getName] $x $y \
        [[$macro_pin getInst] getName] [[$macro_pin getMTerm] getName]]
    incr macro_gates
}
puts "clock tree: $macro_gates macro clock gates, one macro clock pin each"

# clk
foreach gate $other_gates {
    foreach leaf [build_gate_leaves $gate ""] {
        add_leaf_input {*}$leaf gate
    }
}
foreach leaf [build_free_leaves $core_free clkleaf_free ""] {
    add_leaf_input {*}$leaf free
}

puts "clock tree: $::gate_copies gate copies, [llength [dict keys $::clock_leaf_inputs]] regions with leaves"

# TAPS AND BRANCHES

# The leaves of each region are shared out to taps of up to 12 leaves,
# each tap at the middle of its leaves. A region buffer drives up to six
# taps of its region, a quadrant buffer the region buffers of its quadrant,
# and the centre buffer at the end of the trunk the four quadrant buffers.
# Every buffer sits at the middle of what it drives. The divider's gate
# hangs on its region buffer, one stage ahead of the leaves, because
# axi_clk passes a second gate.
set quadrants [dict create]
dict for {region inputs} $::clock_leaf_inputs {
    lassign $region column row
    set quadrant [list [expr {$column * 2 / $::clock_columns}] [expr {$row * 2 / $::clock_rows}]]
    set points {}
    set early {}
    foreach input $inputs {
        lassign $input iterm kind
        if {$kind in {divider early}} {
            lappend early $iterm
        } else {
            lappend points [list $iterm {*}[pin_location $iterm]]
        }
    }
    if {[llength $points] == 0} {
        set middle [centroid [lmap iterm $early {list $iterm {*}[pin_location $iterm]}]]
        dict lappend quadrants $quadrant [list [list [concat $region 0] {} $early] {*}$middle]
        continue
    }
    set taps {}
    foreach group [split_sinks $points $::clock_tap_size $::clock_tap_span] {
        lappend taps [list $group {*}[centroid $group]]
    }
    set part 0
    foreach group [split_sinks $taps $::clock_region_size 1e6] {
        dict lappend quadrants $quadrant [list [list [concat $region $part] $group $early] {*}[centroid $group]]
        set early {}
        incr part
    }
}

set branches {}
dict for {quadrant regions} $quadrants {
    lappend branches [list [list $quadrant $regions] {*}[centroid $regions]]
}
lassign [centroid $branches] centre_x centre_y

# TRUNK

# The trunk runs from the clock pin east along the south edge and then north
# to the middle of the four branches.
set trunk_length [expr {abs($centre_x - $port_x) + abs($centre_y - $port_y)}]
set steps [expr {max(1, int(ceil($trunk_length / $::clock_trunk_step)))}]
set step [expr {$trunk_length / $steps}]
set net $clock_net
for {set index 0} {$index < $steps} {incr index} {
    set distance [expr {$index * $step}]
    set east [expr {abs($centre_x - $port_x)}]
    if {$distance <= $east} {
        set x [expr {$port_x + $distance}]
        set y $::clock_core_y0
    } else {
        set x $centre_x
        set y [expr {$::clock_core_y0 + $distance - $east}]
    }
    set net [clock_buffer trunk clktrunk_$index $net $x $y]
}

set centre_net [clock_buffer centre clkbranch_centre $net $centre_x $centre_y]
foreach branch $branches {
    lassign $branch contents branch_x branch_y
    lassign $contents quadrant regions
    set branch_net [clock_buffer branch clkbranch_[join $quadrant _] $centre_net $branch_x $branch_y]
    foreach entry $regions {
        lassign $entry contents region_x region_y
        lassign $contents region taps early
        set region_net [clock_buffer region clkregion_[join $region _] $branch_net $region_x $region_y]
        foreach iterm $early {
            $iterm connect $region_net
        }
        set index 0
        foreach tap $taps {
            lassign $tap group tap_x tap_y
            set tap_net [clock_buffer tap clktap_[join $region _]_$index $region_net $tap_x $tap_y]
            foreach input $group {
                [lindex $input 0] connect $tap_net
            }
            incr index
        }
        puts [format "clock tree: region %s has %d taps" $region $index]
    }
}

# LOCKUP LATCHES

set lockup_latches 0
foreach inst [$::clock_block getInsts] {
    if {![string match DLL* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
    if {$driver eq "" || ![regexp {^(ICG|BUF)} [[$driver getMaster] getName]]} {
        error "clock tree: lockup latch [$inst getName] is not on a leaf of the tree"
    }
    incr lockup_latches
}
puts "clock tree: $lockup_latches lockup latch(es) on leaves"

# TRUNK SPACING

# The nets from the clock pin down to the region buffers are the longest of
# the tree. They get double spacing on M4 to M7, which takes most of the
# coupling off them. Double width is not used: every routing layer of the
# platform is RECTONLY, and wide wires left about 110 such violations at
# their vias and turns that detailed routing could not clear.
create_ndr -name clock_trunk -spacing {M4:M7 *2}
set spaced_nets 0
foreach net [$::clock_block getNets] {
    if {[regexp {^(clk|clk(trunk|branch|region)_.*_net)$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr spaced_nets
    }
}
puts "clock tree: $spaced_nets trunk, branch and region nets at double spacing"

# TREE BUILDER

# The tree is complete. The tree builder is told to skip both clock roots,
# so it finds no clock net and adds nothing (CTS-0083).
set_cts_config -skip_nets [list [$clock_net getName] [$divided_net getName]]
puts "clock tree: [$clock_net getName] and [$divided_net getName] left out of the tree builder"
