# REPAIR ON THE ROUTED DATABASE

# Setup is repaired once more against the routed layout's own extraction,
# at the slow corner alone, as sign-off times it. Cells on failing paths are
# swapped to their SLVT twin with swapMaster. The LVT, RVT and SLVT variants
# of a cell share its footprint and pins, so the routing stands as it is.
# Sizing and buffering by the resizer are not used here: on the routed
# close-2 layout the detailed router, run again after the resizer's edits,
# broke the connectivity of thousands of untouched nets and crashed.
#
# flow.mk runs it one corner a session: REPAIR_KIND setup at the slow
# corner makes the swaps, then hold_fast and hold_slow list the hold
# endpoints below REPAIR_HOLD_TARGET and the pins above REPAIR_SLEW_TARGET
# at each corner for hold_eco.tcl, which buffers them and routes the block
# again, and a last setup session swaps once more on that route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPAIR_INPUT_ODB)
set block [ord::get_db_block]
set kind $::env(REPAIR_KIND)
set corner $::env(CORNERS)
if {[list $kind $corner] ni {{setup slow} {hold_fast fast} {hold_slow slow} {hold_swap slow}}} {
    error "repair: $kind with corners '$corner'"
}

source $::env(PTU_FLOW_DIR)/extraction.tcl
extract_routed_parasitics

# HOLD LISTS

# Cell names hold brackets, which get_pins would read as a pattern.
proc pin_named {name} {
    set slash [string last / $name]
    set cell [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]
    get_pins -quiet $cell/[string range $name [expr {$slash + 1}] end]
}

# One line an endpoint pin: the pin, its hold slack at this corner and, at
# the slow corner, its worst setup slack. The slow list also takes every pin
# of the fast one, so that the plan knows each pin's setup slack.
if {$kind in {hold_fast hold_slow}} {
    set target $::env(REPAIR_HOLD_TARGET)
    set pins [dict create]
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $target] {
        dict set pins [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    set extra {}
    if {$kind eq "hold_slow"} {
        set file [open $::env(REPAIR_HOLD_FAST)]
        while {[gets $file line] >= 0} {
            lappend extra [lindex $line 0]
        }
        close $file
    }

    # The data pins of a flop whose clock is to be delayed lose that delay
    # of hold, so their slack is listed whatever it is.
    if {[info exists ::env(REPAIR_SKEW_LIST)] && [file exists $::env(REPAIR_SKEW_LIST)]} {
        set file [open $::env(REPAIR_SKEW_LIST)]
        while {[gets $file line] >= 0} {
            foreach pin_name {D SI} {
                if {[llength [pin_named [lindex $line 0]/$pin_name]] == 1} {
                    lappend extra [lindex $line 0]/$pin_name
                }
            }
        }
        close $file
    }
    foreach name $extra {
        if {![dict exists $pins $name]} {
            set path [find_timing_paths -path_delay min -to [pin_named $name]]
            dict set pins $name [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
        }
    }
    set file [open $::env(REPAIR_HOLD_LIST) w]
    dict for {name slack} $pins {
        set setup -
        if {$kind eq "hold_slow"} {
            set path [find_timing_paths -path_delay max -to [pin_named $name]]
            set setup [expr {$path eq "" ? 1e6 : [get_property $path slack]}]
        }
        puts $file [format "%s %.2f %s" $name $slack $setup]
    }
    close $file
    set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    puts [format "repair: hold at the %s corner %.1f ps, %d endpoints below %s ps" $corner $worst [dict size $pins] $target]

    # SLEW LIST

    # Every pin whose slew at this corner is above REPAIR_SLEW_TARGET (ps),
    # which lies below the limit so that the new routing of hold_eco.tcl
    # keeps within it: one line a pin, the pin and its slew. The limit is
    # lowered to the target for this report only. Each violator line of
    # the report must parse.
    set_max_transition $::env(REPAIR_SLEW_TARGET) [current_design]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -no_line_splits
    set text [sta::redirect_string_end]
    set slews [dict create]
    foreach line [split $text "\n"] {
        if {![string match *VIOLATED* $line]} continue
        if {![regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
            error "repair: slew report line not read: $line"
        }
        dict set slews $name $slew
    }
    set file [open $::env(REPAIR_SLEW_LIST) w]
    dict for {name slew} $slews {
        puts $file "$name $slew"
    }
    close $file
    puts [format "repair: %d pins over %s ps of slew at the %s corner" [dict size $slews] $::env(REPAIR_SLEW_TARGET) $corner]
    exit
}

# HOLD BY SLOWER CELLS

# REPAIR_KIND hold_swap takes the endpoints of the two hold lists (pins
# below the target at the fast or the slow corner) and swaps the SLVT and
# LVT cells on each one's shortest path to their RVT twin, with the same
# footprint and pins, so that no wire moves. A cell is swapped only where
# every setup path through it keeps HOLD_SWAP_ROOM (ps) at the slow corner
# before the swap and REPAIR_SETUP_MARGIN after it; otherwise it is put
# back. Flops, clock gates, latches, tree and spare cells are left. On the
# close-5 ECO layout the one pin at -0.4 ps (FF) had 179 ps of setup and
# four SLVT cells on its path.
if {$kind eq "hold_swap"} {
    set room 40.0
    set margin $::env(REPAIR_SETUP_MARGIN)
    set db [ord::get_db]
    set names {}
    foreach file_name [list $::env(REPAIR_HOLD_FAST) $::env(REPAIR_HOLD_SLOW)] {
        set file [open $file_name]
        while {[gets $file line] >= 0} {
            if {[lindex $line 0] ni $names} {
                lappend names [lindex $line 0]
            }
        }
        close $file
    }
    proc setup_through {pin} {
        set path [find_timing_paths -path_delay max -through $pin]
        expr {$path eq "" ? 1e6 : [get_property $path slack]}
    }
    set swaps [dict create]
    set kept 0
    foreach name $names {
        set end [pin_named $name]
        if {[llength $end] != 1} {
            error "repair: no pin $name"
        }
        set path [find_timing_paths -path_delay min -to $end]
        if {$path eq ""} {
            error "repair: no hold path to $name"
        }
        # From the endpoint back, each cell's output pin once.
        set outputs {}
        foreach point [lreverse [get_property $path points]] {
            set pin [get_property $point pin]
            set db_pin [sta::sta_to_db_pin $pin]
            if {$db_pin eq "NULL" || $db_pin eq "" || ![$db_pin isOutputSignal]} continue
            lappend outputs [list $pin $db_pin]
        }
        foreach output $outputs {
            lassign $output pin db_pin
            set inst [$db_pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base]} continue
            if {[regexp {^(SDF|DFF|DLL|ICG|CKINV)} $master]} continue
            if {[regexp {^(clk|spare_)} [$inst getName]] || [dict exists $swaps [$inst getName]]} continue
            set twin [$db findMaster ${base}_ASAP7_75t_R]
            if {$twin eq "NULL"} continue
            set old [$inst getMaster]
            if {[$twin getWidth] != [$old getWidth] || [$twin getHeight] != [$old getHeight]} {
                error "repair: [$twin getName] is not the footprint of $master"
            }
            set before [setup_through $pin]
            if {$before < $room} {
                incr kept
                continue
            }
            if {![$inst swapMaster $twin]} {
                error "repair: swapMaster failed on [$inst getName]"
            }
            set after [setup_through $pin]
            if {$after < $margin} {
                $inst swapMaster $old
                incr kept
                continue
            }
            dict set swaps [$inst getName] [list [$twin getName] $master $before $after $name]
        }
    }
    set file [open $::env(REPAIR_HOLD_PLAN) w]
    dict for {name swap} $swaps {
        puts $file "swap $name $swap"
    }
    close $file
    puts [format "repair: %d cells to RVT on %d hold endpoints, %d left for setup, setup %.1f ps at the slow corner" \
        [dict size $swaps] [llength $names] $kept [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]]

    # The swaps are made again on a fresh copy of the input (see OUTPUT).
    set clean_db [odb::dbDatabase_create]
    odb::read_db $clean_db $::env(REPAIR_INPUT_ODB)
    set clean_block [[$clean_db getChip] getBlock]
    dict for {name swap} $swaps {
        set inst [$clean_block findInst $name]
        set twin [$clean_db findMaster [lindex $swap 0]]
        if {$inst eq "NULL" || $twin eq "NULL" || ![$inst swapMaster $twin]} {
            error "repair: could not swap $name to [lindex $swap 0] in the output"
        }
    }
    odb::write_db $clean_db $::env(REPAIR_OUTPUT_ODB)
    exit
}

set rounds [expr {[info exists ::env(REPAIR_ROUNDS)] ? $::env(REPAIR_ROUNDS) : 3}]
set margin $::env(REPAIR_SETUP_MARGIN)

proc worst_setup {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]
}
proc worst_hold {} {
    sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] min]
}
set hold_before [worst_hold]
puts [format "repair: before, setup %.1f ps, hold %.1f ps at the slow corner" [worst_setup] $hold_before]

# SWAPS

# Up to three rounds. Each takes the paths below REPAIR_SETUP_MARGIN (ps),
# one an endpoint, and swaps every LVT or RVT cell on them that is not a flop,
# clock gate or cell of the clock tree.
set db [ord::get_db]
set swapped 0
set all_swaps {}
for {set round 1} {$round <= $rounds} {incr round} {
    set candidates {}
    foreach path [find_timing_paths -path_delay max -group_path_count 20000 \
            -endpoint_path_count 1 -slack_max $margin] {
        foreach point [get_property $path points] {
            set db_pin [sta::sta_to_db_pin [get_property $point pin]]
            if {$db_pin eq "NULL" || $db_pin eq ""} continue
            set inst [$db_pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $master -> base]} continue
            if {[regexp {^(SDF|DFF|DLL|ICG|CKINV)} $master]} continue
            if {[regexp {^(clk|spare_)} [$inst getName]]} continue
            dict set candidates [$inst getName] ${base}_ASAP7_75t_SL
        }
    }
    if {[dict size $candidates] == 0} break
    set count 0
    dict for {name twin_name} $candidates {
        set inst [$block findInst $name]
        set twin [$db findMaster $twin_name]
        if {$twin eq "NULL"} continue
        set old [$inst getMaster]
        if {[$twin getWidth] != [$old getWidth] || [$twin getHeight] != [$old getHeight]} {
            error "repair: $twin_name is not the footprint of [$old getName]"
        }
        if {![$inst swapMaster $twin]} {
            error "repair: swapMaster failed on $name"
        }
        dict set all_swaps $name $twin_name
        incr count
    }
    incr swapped $count
    puts [format "repair: round %d, %d cells to SLVT, setup %.1f ps, hold %.1f ps" $round $count [worst_setup] [worst_hold]]
}

# HOLD

# SLVT cells are faster at every corner. If hold at the slow corner got
# worse than it was, the stage stops rather than trade one miss for another.
set hold_after [worst_hold]
if {$hold_after < min($hold_before, 0.0) - 1.0} {
    error [format "repair: hold went from %.1f to %.1f ps" $hold_before $hold_after]
}

set slvt 0
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} continue
    incr cells
    if {[string match *_SL [[$inst getMaster] getName]]} {
        incr slvt
    }
}
puts [format "repair: %d cells swapped, SLVT %.1f%% of %d cells, setup %.1f ps, hold %.1f ps" \
    $swapped [expr {100.0 * $slvt / $cells}] $cells [worst_setup] $hold_after]
# SKEW LIST

# A flop whose data pin the swaps leave below the margin, by less than one
# buffer's delay, and whose own paths have room for that delay, gets its
# clock delayed by one buffer in hold_eco.tcl: one line a flop, its name,
# the setup slack at its data pin and the worst slack of its own paths.
set skew_delay 25.0
set skews [dict create]
if {[info exists ::env(REPAIR_SKEW_LIST)]} {
    # The endpoints are read before any further search, which frees the
    # paths of this one.
    set ends {}
    foreach path [find_timing_paths -path_delay max -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $margin] {
        lappend ends [list [get_property $path slack] [get_property $path endpoint]]
    }
    foreach end $ends {
        lassign $end slack endpoint
        set db_pin [sta::sta_to_db_pin $endpoint]
        if {$db_pin eq "NULL" || $db_pin eq ""} continue
        set inst [$db_pin getInst]
        if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [$db_pin getMTerm] eq "NULL"} continue
        if {[[$db_pin getMTerm] getName] ni {D SI} || $margin - $slack > $skew_delay - 5.0} continue
        set name [string map {\\ {}} [$inst getName]]
        set launch 1e6
        foreach output {Q QN} {
            set pin [pin_named $name/$output]
            if {[llength $pin] == 1} {
                set launched [find_timing_paths -path_delay max -through $pin]
                if {$launched ne ""} {
                    set launch [expr {min($launch, [get_property $launched slack])}]
                }
            }
        }
        if {$launch < $skew_delay + $margin} continue
        dict set skews $name [format "%.2f %.2f" $slack $launch]
    }
    set file [open $::env(REPAIR_SKEW_LIST) w]
    dict for {name figures} $skews {
        puts $file "$name $figures"
    }
    close $file
    puts "repair: [dict size $skews] flops listed for a later clock"
}

# SIZING LIST

# Setup that the swaps leave below the margin is handed to hold_eco.tcl,
# which routes the block again and so can take cells of a new size. On
# each such path the stage with the longest delay whose cell has a larger
# drive of the same kind, threshold voltage and footprint height is listed
# with that drive: one line a cell, its name and the new master.
proc drive_of {name} {
    if {![regexp {^(.+?)x(\d+)(p\d+)?(f?)_ASAP7_75t_(L|R|SL)$} $name -> base whole fraction fast vt]} {
        return {}
    }
    set strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
    list "$base/$fast/$vt" $strength
}
if {[info exists ::env(REPAIR_SIZE_LIST)]} {
    set family [dict create]
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {[string match *x1p* $name] || [string match *xp* $name]} continue
            set drive [drive_of $name]
            if {$drive ne ""} {
                dict lappend family [lindex $drive 0] [list [lindex $drive 1] $name]
            }
        }
    }
    set sizes [dict create]
    foreach path [find_timing_paths -path_delay max -group_path_count 200 \
            -endpoint_path_count 1 -slack_max $margin] {
        set previous ""
        set best ""
        set best_delay 0.0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            set db_pin [sta::sta_to_db_pin $pin]
            if {$previous ne "" && $db_pin ne "NULL" && $db_pin ne "" && [$db_pin isOutputSignal]} {
                set inst [$db_pin getInst]
                set master [[$inst getMaster] getName]
                set drive [drive_of $master]
                set delay [expr {$arrival - $previous}]
                if {$drive ne "" && $delay > $best_delay && ![regexp {^(SDF|DFF|DLL|ICG)} $master] &&
                        ![regexp {^(clk|spare_)} [$inst getName]] && ![dict exists $sizes [$inst getName]]} {
                    set larger ""
                    foreach option [lsort -real -index 0 [dict get $family [lindex $drive 0]]] {
                        if {[lindex $option 0] > [lindex $drive 1]} {
                            set larger [lindex $option 1]
                            break
                        }
                    }
                    if {$larger ne "" && [[$db findMaster $larger] getHeight] == [[$inst getMaster] getHeight]} {
                        set best [list [$inst getName] $larger]
                        set best_delay $delay
                    }
                }
            }
            set previous $arrival
        }
        set end [sta::sta_to_db_pin [get_property $path endpoint]]
        set end_name ""
        if {$end ne "NULL" && $end ne ""} {
            set end_name [string map {\\ {}} [[$end getInst] getName]]
        }
        if {$best ne "" && ![dict exists $skews $end_name]} {
            dict set sizes {*}$best
        }
    }
    set file [open $::env(REPAIR_SIZE_LIST) w]
    dict for {name master} $sizes {
        puts $file "$name $master"
    }
    close $file
    puts "repair: [dict size $sizes] cells listed for a larger drive"
}

# OUTPUT

# extract_parasitics drops the routing's patches (minimum-area and via
# enclosure fills) from the database that it reads, so the swaps are made
# again on a fresh copy of the input, which is written instead.
set clean_db [odb::dbDatabase_create]
odb::read_db $clean_db $::env(REPAIR_INPUT_ODB)
set clean_block [[$clean_db getChip] getBlock]
dict for {name twin_name} $all_swaps {
    set inst [$clean_block findInst $name]
    set twin [$clean_db findMaster $twin_name]
    if {$inst eq "NULL" || $twin eq "NULL" || ![$inst swapMaster $twin]} {
        error "repair: could not swap $name to $twin_name in the output"
    }
}
odb::write_db $clean_db $::env(REPAIR_OUTPUT_ODB)
