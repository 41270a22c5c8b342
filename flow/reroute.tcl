proc signal_nets {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend result $net
        }
    }
    return $result
}

# Cells that an edit touched, as a dict of names.
proc name_set {insts} {
    set names [dict create]
    foreach inst $insts {
        dict set names [$inst getName] 1
    }
    return $names
}

# GLOBAL ROUTE

# The wires of the given nets are taken off and the global router, with the
# platform's layer settings, routes every net that has no wire: the new
# nets and those just cleared. An incremental global route started in a
# later session than the edits leaves the new nets without guides, and the
# detailed router then skips them.
proc reroute_global {nets} {
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    source_env_var_if_exists FASTROUTE_TCL
    global_route -allow_congestion -verbose
    set unguided 0
    foreach net $nets {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
            incr unguided
        }
    }
    if {$unguided} {
        error "reroute: $unguided nets of the patch have no route guide"
    }
}

# DETAILED ROUTE

# A pin without an access point (DRT-1231) stops the router. The wires of
# the nets at the pins that it names, and of their cells, are taken off and
# the route runs again.
proc reroute_detailed {label} {
    set block [ord::get_db_block]
    set arguments [list -output_drc $::env(REPORTS_DIR)/eco_route_${label}_drc.rpt -verbose 1]
    append_env_var arguments dbProcessNode -db_process_node 1
    append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$arguments} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            set count -1
            foreach {all number} [regexp -all -inline {Number of violations = (\d+)} $text] {
                set count $number
            }
            return $count
        }
        if {$attempt >= 4 || ![string match *DRT-1231* "$message $text"]} {
            error "reroute: detailed route failed: $message"
        }
        set count 0
        foreach {all pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {
            set slash [string last / $pin]
            set inst_name [string range $pin 0 [expr {$slash - 1}]]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} {
                set inst [$block findInst [string map {\\ {}} $inst_name]]
            }
            if {$inst eq "NULL"} continue
            foreach net [signal_nets $inst] {
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr count
                }
            }
        }
        if {$count == 0} {
            error "reroute: detailed route stopped on DRT-1231 and no wire could be taken off"
        }
        puts "reroute: attempt $attempt stopped on DRT-1231, wires of $count nets taken off"
    }
}

# LEGALIZATION

# Filler beside the given cells is taken out to give them room, every other
# cell is locked, and the locks are released afterwards.
proc legalize_only {insts reach_um} {
    set block [ord::get_db_block]
    set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
    set spans [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
        set box [$inst getBBox]
        if {![dict exists $spans [$box yMin]]} continue
        foreach span [dict get $spans [$box yMin]] {
            if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    set moving [name_set $insts]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $moving [$inst getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Every signal and clock net of the block that is not special.
proc routed_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && ![$net isSpecial]} {
            lappend nets $net
        }
    }
    return $nets
}

# ROUTE WITH ONE RETRY

# The given nets get new guides and a new detailed route. Violations that
# the router leaves are taken up once more: the wires of every signal net
# that its report names are taken off, and those nets get new guides and a
# new route. The first report is kept as eco_route_LABEL_first_drc.rpt, and
# eco_route_LABEL_drc.rpt always holds the last one. Returns the count of
# violations left.
proc route_with_retry {nets label} {
    set block [ord::get_db_block]
    set start [clock seconds]
    reroute_global $nets
    set violations [reroute_detailed $label]
    puts "reroute: [llength $nets] nets routed again in [expr {[clock seconds] - $start}] s, $violations violations left"
    if {$violations == 0} {
        return 0
    }
    set report_file $::env(REPORTS_DIR)/eco_route_${label}_drc.rpt
    set report [open $report_file]
    set named [dict create]
    foreach {all name} [regexp -all -inline {net:(\S+)} [read $report]] {
        dict set named $name 1
    }
    close $report
    file rename -force $report_file $::env(REPORTS_DIR)/eco_route_${label}_first_drc.rpt
    set retry {}
    foreach name [dict keys $named] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend retry $net
        }
    }
    puts "reroute: [llength $retry] nets of the violations routed again"
    set start [clock seconds]
    reroute_global $retry
    set violations [reroute_detailed $label]
    puts "reroute: second route in [expr {[clock seconds] - $start}] s, $violations violations left"
    return $violations
}
