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
detailed_placement
global_connect
