set block [ord::get_db_block]

# SRAM CLOCK PINS

# Each macro has a clock gate of its own, placed beside its clock pin when
# the tree was built.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set net [[$inst findITerm clk] getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock"
    }
}

# CONSTRAINTS WITH THE TREE

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again here. SDC_FILE is no longer
# set at this stage, and the committed files are read by their own names.
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}
estimate_parasitics -placement

# LEAF BALANCE

# Every leaf of the tree drives one cluster. The leaves are built alike,
# but their loads and the wires to their taps differ, so their sinks spread
# over about 80 ps at the slow corner. Taps whose sinks all come early, and
# then single leaves, are swapped for weaker cells, and the leaves with the
# latest sinks for stronger ones, until each domain's sinks lie within a
# band of 40 ps or nothing more can change. A leaf steps down no further
# than ICGx3 or BUFx4: in run close-4, leaves stepped down to ICGx1 drove
# their 24 flops with 124 ps of clock slew at the typical corner, against
# the 60 ps limit.
set ladders [list \
    {ICGx8DC_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_L} \
    {BUFx12f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
    {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL}]
set band 40

proc is_tree_cell {inst} {
    regexp {^(BUF|ICG)} [[$inst getMaster] getName]
}

proc output_of {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return [$inst findITerm GCLK]
    }
    return [$inst findITerm Y]
}

proc late_arrival {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    if {$path eq "NULL" || $path eq ""} {
        error "clock tree: [[$iterm getInst] getName] has no clock arrival"
    }
    sta::time_sta_ui [$path arrival]
}

proc step_cell {inst ladders direction} {
    set master [[$inst getMaster] getName]
    foreach ladder $ladders {
        set index [lsearch -exact $ladder $master]
        if {$index < 0} continue
        set next [expr {$index + $direction}]
        if {$next < 0 || $next >= [llength $ladder]} {
            return ""
        }
        $inst swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        return $master
    }
    return ""
}

# Leaves by domain, {leaf tap sinks}, where tap is the cell that drives
# the leaf.
set leaves [dict create clk {} axi_clk {}]
set pending [list [list [[$block findBTerm clk] getNet] clk NULL]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net domain parent
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {![is_tree_cell $inst]} continue
        set next_domain $domain
        if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_clock_divider* [$inst getName]]} {
            set next_domain axi_clk
        }
        set sinks {}
        set output_net [[output_of $inst] getNet]
        foreach load [$output_net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[is_tree_cell [$load getInst]]} {
                lappend pending [list $output_net $next_domain $inst]
                set sinks {}
                break
            }
            lappend sinks $load
        }
        if {[llength $sinks]} {
            dict lappend leaves $domain [list $inst $parent $sinks]
        }
    }
}

foreach domain {clk axi_clk} {
    set done [dict create]
    for {set pass 0} {$pass < 10} {incr pass} {
        sta::find_timing_cmd 1
        set spans {}
        set taps [dict create]
        foreach leaf [dict get $leaves $domain] {
            lassign $leaf inst tap sinks
            set times [lmap sink $sinks {late_arrival $sink}]
            set first [tcl::mathfunc::min {*}$times]
            set last [tcl::mathfunc::max {*}$times]
            lappend spans [list $inst $tap $first $last]
            if {$tap eq "NULL"} continue
            if {[dict exists $taps $tap]} {
                lassign [dict get $taps $tap] tap_first tap_last
                dict set taps $tap [list [expr {min($first, $tap_first)}] [expr {max($last, $tap_last)}]]
            } else {
                dict set taps $tap [list $first $last]
            }
        }
        set latest [tcl::mathfunc::max {*}[lmap span $spans {lindex $span 3}]]
        set earliest [tcl::mathfunc::min {*}[lmap span $spans {lindex $span 2}]]
        puts [format "clock balance: %s pass %d sinks from %.1f to %.1f ps" $domain $pass $earliest $latest]
        if {$latest - $earliest <= $band} break

        set changes {}
        set moved_taps [dict create]
        dict for {tap times} $taps {
            lassign $times first last
            if {$last < $latest - $band / 2 && [string match clktap* [$tap getName]]} {
                set old [step_cell $tap $ladders 1]
                if {$old ne ""} {
                    lappend changes [list $tap $old $latest]
                    dict set moved_taps $tap 1
                }
            }
        }
        foreach span $spans {
            lassign $span inst tap first last
            if {[dict exists $done $inst] || [dict exists $moved_taps $tap]} continue
            if {$last > $latest - 4} {
                step_cell $inst $ladders -1
            } elseif {$first < $latest - $band} {
                set old [step_cell $inst $ladders 1]
                if {$old ne ""} {
                    lappend changes [list $inst $old $latest]
                }
            }
        }
        if {[llength $changes] == 0} break

        # A cell made so slow that it sets a new latest arrival goes back
        # one step and keeps that cell.
        sta::find_timing_cmd 1
        foreach change $changes {
            lassign $change inst old limit
            set last -1e9
            foreach leaf [dict get $leaves $domain] {
                lassign $leaf leaf_inst tap sinks
                if {$leaf_inst ne $inst && $tap ne $inst} continue
                foreach sink $sinks {
                    set last [expr {max($last, [late_arrival $sink])}]
                }
            }
            if {$last > $limit} {
                $inst swapMaster [[ord::get_db] findMaster $old]
                dict set done $inst 1
            }
        }
    }
}

# ENABLE NETS

# The gate copies hang on their gate's enable net, which placement buffered
# for one gate. Such nets are buffered again before the timing repair.
#
# test_mode reaches the twenty macro gates beside their macros, across the
# die. Every mode holds it constant, and repair_design leaves a net under
# case analysis alone, so the far gates' SE pins read 1,354 ps of slew on
# the estimate. The case value is lifted for this repair and the SDC is
# read again after it.
unset_case_analysis [get_ports test_mode]
detailed_placement
estimate_parasitics -placement
repair_design_helper
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}

# TIMING REPAIR

# Setup is repaired here, on the worst 5% of the failing endpoints only.
# Hold follows in a session with the fast corner alone (hold_repair.tcl).
set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper -setup -repair_tns 5

# LEAF SLEW

# Sign-off holds the slew at every clock pin to 60 ps at the typical
# corner. The balance above steps leaves by arrival alone. In run rev4-4 a
# gate copy, u_encoder0.u_difference_gate.u_icg_copy_12, drove 19 flops in
# two groups 28 um apart, and its far pins read 69.56 ps at the typical
# corner after routing, where the placement estimate of the same tree reads
# 63.2 ps at the slow corner and 46.6 ps at the typical one: with its
# 11.7 fF of estimated wire, the ICGx5 reads 81 ps at the slow corner only
# once the wire is taken at twice that, as the routed one came out. This
# session has the slow and fast corners only. So, for this step alone,
# each leaf net's wire is taken as one lumped load of CLOCK_LEAF_WIRE_FACTOR
# times its estimated wire capacitance (set_load replaces the estimate of
# that net), and every leaf whose worst sink then reads more than
# CLOCK_LEAF_SLEW_TARGET at the slow corner is stepped up its ladder; a
# leaf already at the top is split in two at the median of the longer side
# of its sinks, the second half on a new copy of the same cell. The target
# of 70 ps at the slow corner is 57 ps at the typical corner by copy_12's
# ratio between the two (0.82). The step comes last in this session,
# because set_load cannot be taken back: the loads stay on these nets only
# for the session's own reports, and the tree stage's checks and every
# later stage read the SDC afresh. The flow's clock check at the typical
# corner follows each stage from global routing on (flow/checks.mk).
set leaf_slew_target 70.0
if {[info exists ::env(CLOCK_LEAF_SLEW_TARGET)] && $::env(CLOCK_LEAF_SLEW_TARGET) ne ""} {
    set leaf_slew_target $::env(CLOCK_LEAF_SLEW_TARGET)
}
set leaf_wire_factor 2.0
if {[info exists ::env(CLOCK_LEAF_WIRE_FACTOR)] && $::env(CLOCK_LEAF_WIRE_FACTOR) ne ""} {
    set leaf_wire_factor $::env(CLOCK_LEAF_WIRE_FACTOR)
}

proc pin_slew {iterm} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        error "clock tree: no slew at [[$iterm getInst] getName]"
    }
    expr {1000.0 * max($rise, $fall) / [sta::time_sta_ui 1e-9]}
}

proc worst_slew {sinks} {
    set worst 0.0
    foreach sink $sinks {
        set worst [expr {max($worst, [pin_slew $sink])}]
    }
    return $worst
}

proc leaf_net {inst} {
    get_nets -of_objects [sta::find_pin [$inst getName]/[[[output_of $inst] getMTerm] getName]]
}

# Half perimeter of a leaf's driver and sinks, in microns.
proc leaf_span {inst} {
    set xs {}
    set ys {}
    foreach iterm [[[output_of $inst] getNet] getITerms] {
        lassign [pin_location $iterm] x y
        lappend xs $x
        lappend ys $y
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

# The estimated wire capacitance of a leaf net (fF), from report_net.
proc estimated_wire {inst} {
    sta::redirect_string_begin
    report_net -digits 4 [get_full_name [leaf_net $inst]]
    set report [sta::redirect_string_end]
    if {![regexp {Wire capacitance: ([0-9.]+)} $report -> wire]} {
        error "clock tree: no wire capacitance for the leaf of [$inst getName]"
    }
    return $wire
}

# Splits a leaf: the sinks beyond the median of the longer side of their
# box move to a new copy of the leaf cell beside them, on the same input
# and, for a clock gate, the same enable and test enable. Returns the two
# leaves.
proc split_leaf {inst tap sinks} {
    set block [ord::get_db_block]
    set located [lmap sink $sinks {list $sink {*}[pin_location $sink]}]
    set xs [lmap entry $located {lindex $entry 1}]
    set ys [lmap entry $located {lindex $entry 2}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $axis $located]
    set half [expr {[llength $sorted] / 2}]
    set kept [lrange $sorted 0 [expr {$half - 1}]]
    set moved [lrange $sorted $half end]
    set master [$inst getMaster]
    set index 0
    while {[$block findInst [$inst getName]_slew_$index] ne "NULL"} {
        incr index
    }
    set name [$inst getName]_slew_$index
    set copy [odb::dbInst_create $block $master $name]
    if {[string match ICG* [$master getName]]} {
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set output [new_clock_net [[[$inst findITerm GCLK] getNet] getName]_slew_$index]
        [$copy findITerm GCLK] connect $output
    } else {
        [$copy findITerm A] connect [[$inst findITerm A] getNet]
        set output [new_clock_net [[[$inst findITerm Y] getNet] getName]_slew_$index]
        [$copy findITerm Y] connect $output
    }
    foreach entry $moved {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $output
    }
    place_cell $copy {*}[centroid $moved]
    place_cell $inst {*}[centroid $kept]
    list [list $inst $tap [lmap entry $kept {lindex $entry 0}]] [list $copy $tap [lmap entry $moved {lindex $entry 0}]]
}

# Estimated wire capacitance a micron of half perimeter, by leaf cell name,
# read before any load is set. A split leaf's halves take their parent's.
set wire_per_micron [dict create]
foreach domain {clk axi_clk} {
    foreach leaf [dict get $leaves $domain] {
        set inst [lindex $leaf 0]
        dict set wire_per_micron [$inst getName] [expr {[estimated_wire $inst] / max(1.0, [leaf_span $inst])}]
    }
}

set slew_steps 0
set slew_splits 0
foreach domain {clk axi_clk} {
    for {set pass 0} {$pass < 8} {incr pass} {
        foreach leaf [dict get $leaves $domain] {
            set inst [lindex $leaf 0]
            set_load [expr {$leaf_wire_factor * [dict get $wire_per_micron [$inst getName]] * max(1.0, [leaf_span $inst])}] [leaf_net $inst]
        }
        sta::find_timing_cmd 1
        set next {}
        set changed 0
        set worst 0.0
        foreach leaf [dict get $leaves $domain] {
            lassign $leaf inst tap sinks
            set slew [worst_slew $sinks]
            set worst [expr {max($worst, $slew)}]
            if {$slew <= $leaf_slew_target} {
                lappend next $leaf
                continue
            }
            set old [step_cell $inst $ladders -1]
            if {$old ne ""} {
                puts [format "clock leaf slew: %s %.1f ps, %s to %s" [$inst getName] $slew $old [[$inst getMaster] getName]]
                incr slew_steps
                lappend next $leaf
            } elseif {[llength $sinks] > 1} {
                puts [format "clock leaf slew: %s %.1f ps on %d sinks, split" [$inst getName] $slew [llength $sinks]]
                incr slew_splits
                set halves [split_leaf $inst $tap $sinks]
                dict set wire_per_micron [[lindex $halves 1 0] getName] [dict get $wire_per_micron [$inst getName]]
                lappend next {*}$halves
            } else {
                error [format "clock tree: %s drives one sink at %.1f ps of slew" [$inst getName] $slew]
            }
            incr changed
        }
        dict set leaves $domain $next
        puts [format "clock leaf slew: %s pass %d worst %.1f ps at the slow corner (target %.1f ps, wire x%.1f), %d leaves changed" $domain $pass $worst $leaf_slew_target $leaf_wire_factor $changed]
        if {$changed == 0} break
    }
    if {$changed != 0} {
        error "clock tree: $domain leaves still over $leaf_slew_target ps of slew after 8 passes"
    }
}
puts "clock leaf slew: $slew_steps leaves stepped up, $slew_splits split"

detailed_placement
global_connect
