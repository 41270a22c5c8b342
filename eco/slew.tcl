source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_SLEW_INPUT_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set step $::env(ECO_SLEW_STEP)
if {[list $step $::env(CORNERS)] ni {{pick slow} {hold fast} {apply slow}}} {
    error "slew: step $step with corners '$::env(CORNERS)'"
}

proc read_swaps {file_name} {
    set swaps {}
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        if {[llength $line] != 3} {
            error "slew: line not read in $file_name: $line"
        }
        lappend swaps $line
    }
    close $file
    return $swaps
}

proc swap_to {name master_name} {
    set inst [database_inst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "slew: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
}

proc write_swaps {file_name swaps} {
    set file [open $file_name w]
    foreach swap $swaps {
        puts $file $swap
    }
    close $file
}

# The database escapes the brackets in a cell's name and the timer does
# not. Lists and reports carry the timer's form.
proc database_inst {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "slew: no cell $name in the database"
    }
    return $inst
}

# APPLY

# Only masters change, between twins of one footprint and pin layout, so
# the routed wires stand as they are and no extraction is needed here.
if {$step eq "apply"} {
    set swaps [read_swaps $::env(ECO_SLEW_SWAPS)]
    foreach swap $swaps {
        lassign $swap name from to
        set inst [database_inst $name]
        if {[[$inst getMaster] getName] ne $from} {
            error "slew: $name is not a $from"
        }
        swap_to $name $to
    }
    puts "slew: [llength $swaps] drivers swapped to a faster threshold voltage"
    write_db $::env(ECO_SLEW_OUTPUT_ODB)
    exit
}

source $::env(PTU_FLOW_DIR)/extraction.tcl
extract_routed_parasitics

proc timer_pin {iterm} {
    set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "slew: the timer has no pin $name"
    }
    return $pin
}


proc worst_through {pins min_max} {
    set worst 1e30
    foreach pin $pins {
        foreach path [find_timing_paths -path_delay $min_max -through $pin -group_path_count 200 -endpoint_path_count 1] {
            set worst [expr {min($worst, [get_property $path slack])}]
        }
    }
    return $worst
}

proc signal_pins {inst direction} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {$direction eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
            if {[$iterm getNet] ne "NULL"} {
                lappend pins [timer_pin $iterm]
            }
        }
    }
    return $pins
}

# PINS OVER THE TARGET

# The limit is lowered to ECO_SLEW_TARGET (ps) for this report only, and
# every violator line must parse.
proc slew_pins {target} {
    set_max_transition $target [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set pins [dict create]
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
            error "slew: report line not read: $line"
        }
        dict set pins $name $slew
    }
    return $pins
}

# The driver of each pin's net, or the pin's own cell for an output.
proc driver_of {name} {
    set slash [string last / $name]
    set inst [database_inst [string range $name 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "slew: no net at $name"
    }
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}

# The next faster threshold voltage of the same cell. The flow's dont-use
# list bars scan flops and clock gates from synthesis and the resizer, not
# a twin of a cell already placed, so only the kit's barred sizes count
# here. Clock tree cells, clock gates, spares and dont_touch cells stay.
proc faster_twin {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base vt]} {
        return ""
    }
    if {[$inst isDoNotTouch] || [string match spare_* [$inst getName]] || [string match ICG* $name]} {
        return ""
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            return ""
        }
    }
    foreach faster [lrange {R L SL} [expr {[lsearch {R L SL} $vt] + 1}] end] {
        set other ${base}_ASAP7_75t_$faster
        if {[string match *x1p* $other] || [string match *xp* $other]} {
            return ""
        }
        if {[[ord::get_db] findMaster $other] ne "NULL"} {
            return $other
        }
    }
    return ""
}

# PICK

# At the slow corner, where the limit binds, the driver of every pin over
# the target steps to its next faster threshold voltage, and the swap
# stands only where setup through the cell's inputs and hold through its
# outputs stay at or above both the flow's margins and their former slack.
# Each round is timed on a new extraction, since a swap drops the
# parasitics of the nets at the cell.
set setup_margin $::env(REPAIR_SETUP_MARGIN)
set hold_target $::env(REPAIR_HOLD_TARGET_AFTER)
set target $::env(ECO_SLEW_TARGET)

# A driver that steps twice keeps one line, from its first master to its
# last.
if {$step eq "pick"} {
    set swaps [dict create]
    set pins [slew_pins $target]
    puts "slew: [dict size $pins] pins over $target ps at the slow corner"
    dict for {name slew} $pins {
        puts [format "slew: before %-50s %.1f ps" $name $slew]
    }
    for {set round 1} {$round <= 2 && [dict size $pins]} {incr round} {
        set round_swaps {}
        set before [dict create]
        foreach name [lsort [dict keys $pins]] {
            set inst [driver_of $name]
            if {$inst eq "" || [dict exists $before [string map {\\ {}} [$inst getName]]]} continue
            set other [faster_twin $inst]
            if {$other eq ""} {
                puts "slew: $name, driver [$inst getName] has no faster twin"
                continue
            }
            dict set before [string map {\\ {}} [$inst getName]] [list [worst_through [signal_pins $inst input] max] \
                [worst_through [signal_pins $inst output] min]]
            lappend round_swaps [list [string map {\\ {}} [$inst getName]] [[$inst getMaster] getName] $other]
        }
        if {![llength $round_swaps]} break
        foreach swap $round_swaps {
            swap_to [lindex $swap 0] [lindex $swap 2]
        }
        extract_routed_parasitics
        set undone {}
        foreach swap $round_swaps {
            lassign $swap name from to
            set inst [database_inst $name]
            lassign [dict get $before $name] setup_before hold_before
            set setup_after [worst_through [signal_pins $inst input] max]
            set hold_after [worst_through [signal_pins $inst output] min]
            puts [format "slew: %s %s to %s, setup %.1f to %.1f ps, hold %.1f to %.1f ps" \
                $name $from $to $setup_before $setup_after $hold_before $hold_after]
            if {$setup_after < min($setup_before, $setup_margin) || $hold_after < min($hold_before, $hold_target)} {
                swap_to $name $from
                lappend undone $name
            } elseif {[dict exists $swaps $name]} {
                dict set swaps $name [list [lindex [dict get $swaps $name] 0] $to]
            } else {
                dict set swaps $name [list $from $to]
            }
        }
        if {[llength $undone]} {
            puts "slew: undone at the slow corner: $undone"
            extract_routed_parasitics
        }
        set pins [slew_pins $target]
    }
    dict for {name slew} $pins {
        puts [format "slew: after %-50s %.1f ps" $name $slew]
    }
    puts "slew: [dict size $swaps] swaps picked, [dict size $pins] pins still over $target ps"
    write_swaps $::env(ECO_SLEW_PICKED) [lmap name [lsort [dict keys $swaps]] {list $name {*}[dict get $swaps $name]}]
    exit
}

# HOLD AT THE FAST CORNER

# The picked swaps are timed at the fast corner in a session of its own, as
# sign-off times it, and a swap that takes hold through the cell below both
# the target and its former slack is dropped.
set picked [read_swaps $::env(ECO_SLEW_PICKED)]
set before [dict create]
foreach swap $picked {
    set inst [database_inst [lindex $swap 0]]
    dict set before [lindex $swap 0] [worst_through [signal_pins $inst output] min]
}
foreach swap $picked {
    swap_to [lindex $swap 0] [lindex $swap 2]
}
if {[llength $picked]} {
    extract_routed_parasitics
}
set swaps {}
foreach swap $picked {
    lassign $swap name from to
    set hold_before [dict get $before $name]
    set hold_after [worst_through [signal_pins [database_inst $name] output] min]
    puts [format "slew: %s %s to %s, hold at the fast corner %.1f to %.1f ps" $name $from $to $hold_before $hold_after]
    if {$hold_after < min($hold_before, $hold_target)} {
        puts "slew: $name dropped"
    } else {
        lappend swaps $swap
    }
}
puts "slew: [llength $swaps] of [llength $picked] swaps kept"
write_swaps $::env(ECO_SLEW_SWAPS) $swaps
