source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set stage $::env(FLOW_STAGE)
set failures {}
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

# MACROS

set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] is not inside the core"
    }
}

# SUPPLIES AND CLOCK PINS

# A clock pin left open after the tree is built, a macro's above all, is
# a fault of the hooks that detach and reconnect them.
set floating {}
set open_clocks {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        set type [$mterm getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend floating [$inst getName]/[$mterm getName]
        }
        if {[$mterm getName] in {CLK clk} && [$iterm getNet] eq "NULL"} {
            lappend open_clocks [$inst getName]/[$mterm getName]
        }
    }
}
if {[llength $floating]} {
    fail "[llength $floating] supply pins are not connected, first [lrange $floating 0 3]"
}
if {[llength $open_clocks]} {
    fail "[llength $open_clocks] clock pins are not connected, first [lrange $open_clocks 0 3]"
}

# PLACEMENT

set unplaced 0
set counted 0
set slvt 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
}
if {$unplaced > 0} {
    fail "$unplaced instances are not placed"
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}
set slvt_share [expr {100.0 * $slvt / $counted}]
puts [format "cells after %s: %d, SLVT %.1f%%" $stage $counted $slvt_share]
if {$slvt_share > 32.0} {
    fail [format "SLVT is %.1f%% of the cells, above 32%%" $slvt_share]
}
report_design_area

# GLOBAL ROUTE

# The router's last congestion table must show no overflow. A log without
# that table fails.
if {$stage eq "grt"} {
    set log_file $::env(LOG_DIR)/5_1_grt.log
    set overflow ""
    if {[file exists $log_file]} {
        set log [open $log_file]
        foreach line [split [read $log] "\n"] {
            if {[regexp {^Total\s.*\s(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$} $line -> horizontal vertical total]} {
                set overflow $total
            }
        }
        close $log
    }
    if {$overflow eq ""} {
        fail "no congestion table in $log_file"
    } elseif {$overflow > 0} {
        fail "global route overflow $overflow"
    } else {
        puts "global route overflow: 0"
    }
}

# DETAILED ROUTE

# The router's own violation report must exist and list nothing, and no
# antenna or open net may remain.
if {$stage in {route repair final}} {
    set drc_file $::env(REPORTS_DIR)/5_route_drc.rpt
    if {![file exists $drc_file]} {
        fail "no detailed-route violation report $drc_file"
    } else {
        set report [open $drc_file]
        set violations [regexp -all -line {^\s*violation type:} [read $report]]
        close $report
        puts "detailed route violations: $violations"
        if {$violations > 0} {
            fail "$violations detailed-route violations in $drc_file"
        }
    }
    set hold_plan $::env(RESULTS_DIR)/5_4_hold_plan.txt
    if {[file exists $hold_plan]} {
        set drc_file $::env(REPORTS_DIR)/eco_route_hold_drc.rpt
        if {![file exists $drc_file]} {
            fail "no detailed-route violation report $drc_file of the hold buffers"
        } else {
            set report [open $drc_file]
            set violations [regexp -all -line {^\s*violation type:} [read $report]]
            close $report
            puts "hold buffer route violations: $violations"
            if {$violations > 0} {
                fail "$violations detailed-route violations in $drc_file"
            }
        }
    }
    set antenna_nets [check_antennas]
    if {$antenna_nets > 0} {
        fail "$antenna_nets nets break the antenna rules"
    }
    set open_nets 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} {
            incr open_nets
        }
    }
    if {$open_nets > 0} {
        fail "$open_nets signal nets have no wire"
    }
}

# GDS

if {$stage eq "final"} {
    set gds $::env(RESULTS_DIR)/6_final.gds
    if {![file exists $gds] || [file size $gds] == 0} {
        fail "no GDS at $gds"
    }
}

# TIMING

# Reported, not judged. Sign-off judges timing on extracted parasitics.
# check_stage.tcl has already read the SDC for warnings and check_setup.
# Here it is read with propagated clocks, as after the tree, and only once
# the parasitics are in, because it picks the port delays' reference
# registers from the clock arrivals that it sees.
set ::env(SIGNOFF_MODE) func
if {$stage in {cts grt}} {
    source $::env(LAYER_PARASITICS_FILE)
    set estimate [expr {$stage eq "cts" ? "-placement" : "-global_routing"}]
    estimate_parasitics $estimate
    set ::clock_tree_built 1
    foreach sdc $::env(PTU_SDC_FILES) {
        read_sdc $sdc
    }
    estimate_parasitics $estimate
} else {
    source $::env(PTU_FLOW_DIR)/extraction.tcl
    extract_routed_parasitics
}

# flow.mk runs this check once a corner, as sign-off times them.
set report $::env(REPORTS_DIR)/${stage}_timing_[join $::env(CORNERS) _].txt
file delete $report
foreach corner $::env(CORNERS) {
    report_checks -corner $corner -path_delay max -group_path_count 10 -digits 1 -fields {fanout capacitance slew} >> $report
    report_checks -corner $corner -path_delay min -group_path_count 10 -digits 1 >> $report
    foreach {kind min_max} {setup max hold min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
        puts [format "%s timing, func, %s %s: worst slack %.1f ps" $stage $corner $kind $slack]
    }
}
puts [format "%s timing, func: setup TNS %.1f ps, hold TNS %.1f ps" $stage \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

if {[llength $failures] > 0} {
    error "[llength $failures] check(s) failed after $stage"
}
puts "layout checks after $stage: clean"
