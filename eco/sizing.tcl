# TIMING OF THE NEW PATHS

# The timer gives slack in the library's unit, ps.
proc slack {pin_name min_max} {
    set value [get_property [sta::find_pin $pin_name] slack_$min_max]
    if {![string is double -strict $value]} {
        error "eco: $pin_name has no $min_max slack ($value)"
    }
    return $value
}

proc worst_slack {endpoints min_max} {
    set worst 1e30
    foreach pin $endpoints {
        set worst [expr {min($worst, [slack $pin $min_max])}]
    }
    return $worst
}

proc negative_sum {endpoints} {
    set sum 0.0
    foreach pin $endpoints {
        set sum [expr {$sum + min(0.0, [slack $pin max])}]
    }
    return $sum
}

proc failing {endpoints} {
    set result {}
    foreach pin $endpoints {
        if {[slack $pin max] < 0} {
            lappend result $pin
        }
    }
    return $result
}

proc report_endpoints {label endpoints} {
    foreach pin $endpoints {
        puts [format "eco: %s %-48s setup %7.1f ps  hold %7.1f ps" $label $pin [slack $pin max] [slack $pin min]]
    }
    puts [format "eco: %s new paths: worst setup %.1f ps, worst hold %.1f ps, setup sum %.1f ps" $label \
        [worst_slack $endpoints max] [worst_slack $endpoints min] [negative_sum $endpoints]]
}

# CELL CHOICE

proc drive_of {text} {
    set text [string trimright $text f]
    if {[string index $text 0] eq "p"} {
        set text 0$text
    }
    return [string map {p .} $text]
}

proc allowed {name} {
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return [expr {[[ord::get_db] findMaster $name] ne "NULL"}]
}

# The next faster threshold voltage at the same drive, or the next stronger
# drive at the same threshold voltage.
proc next_master {inst step} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(R|L|SL)$} $name -> base drive vt]} {
        return ""
    }
    if {$step eq "voltage"} {
        set index [lsearch {R L SL} $vt]
        foreach faster [lrange {R L SL} [expr {$index + 1}] end] {
            set other ${base}x${drive}_ASAP7_75t_$faster
            if {[allowed $other]} {
                return $other
            }
        }
        return ""
    }
    set best ""
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set other [$master getName]
            if {![regexp {^(.*?)x(p?[0-9][0-9p]*f?)_ASAP7_75t_(R|L|SL)$} $other -> other_base other_drive other_vt]} continue
            if {$other_base ne $base || $other_vt ne $vt || ![allowed $other]} continue
            if {[drive_of $other_drive] <= [drive_of $drive]} continue
            if {$best eq "" || [drive_of $other_drive] < [drive_of [lindex $best 1]]} {
                set best [list $other $other_drive]
            }
        }
    }
    return [lindex $best 0]
}

# SIZING ROUNDS

# A swap drops the parasitics of the nets at the cell, so each round of
# swaps is timed again after the caller's command that rebuilds them. A
# round that makes the new paths' worst setup slack worse, or takes their
# hold below the flow's hold margin or below where it was, is undone.
proc swap_round {cells step endpoints hold_floor rebuild} {
    set setup_before [worst_slack $endpoints max]
    set swaps {}
    foreach inst $cells {
        set other [next_master $inst $step]
        if {$other ne ""} {
            lappend swaps [list $inst [$inst getMaster]]
            $inst swapMaster [[ord::get_db] findMaster $other]
        }
    }
    if {![llength $swaps]} {
        return {}
    }
    eval $rebuild
    set setup_after [worst_slack $endpoints max]
    set hold_after [worst_slack $endpoints min]
    if {$hold_after < $hold_floor || $setup_after < $setup_before} {
        foreach swap $swaps {
            [lindex $swap 0] swapMaster [lindex $swap 1]
        }
        eval $rebuild
        puts [format "eco: %s round undone, setup %.1f ps against %.1f ps before, hold %.1f ps against a floor of %.1f ps" \
            $step $setup_after $setup_before $hold_after $hold_floor]
        return {}
    }
    set changed {}
    foreach swap $swaps {
        lappend changed [lindex $swap 0]
    }
    return $changed
}

# The combinational cells on the worst path through each failing endpoint,
# from the endpoint back to the register or macro that starts the path, new
# or not. A dont_touch cell (a spare's tie, say) is left as it is.
proc sizing_cells {endpoints} {
    set cells {}
    set done [dict create]
    foreach pin_name [failing $endpoints] {
        foreach path_end [find_timing_paths -through [sta::find_pin $pin_name] -path_delay max] {
            set through 0
            foreach pin [[$path_end path] pins] {
                if {!$through} {
                    set through [expr {[get_full_name $pin] eq [get_full_name [sta::find_pin $pin_name]]}]
                    continue
                }
                set inst [sta::sta_to_db_inst [$pin instance]]
                set master [$inst getMaster]
                if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} [$master getName]]} break
                if {[$inst isDoNotTouch] || [dict exists $done [$inst getName]]} continue
                dict set done [$inst getName] 1
                lappend cells $inst
            }
        }
    }
    return $cells
}
