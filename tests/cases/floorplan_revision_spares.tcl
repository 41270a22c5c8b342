read_db $::env(PTU_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set fault $::env(PTU_BAD_CASE)

proc find_instance {pattern} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ {}} [$inst getName]]]} {
            return $inst
        }
    }
    error "no instance matches $pattern"
}
proc revision_tie {bit kind} {
    find_instance "^u_regs\\.u_revision_id\\.g_bit\\\[$bit\\\]\\.u_tie_$kind\$"
}
proc revision_flop {bit} {
    find_instance "^u_regs\\.u_revision_id\\.revision\\\[$bit\\\]"
}
proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
}
proc first_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
}
proc by_name {a b} {
    string compare [$a getName] [$b getName]
}

# odb refuses to rewire a pin of a dont_touch cell or net, so the flags are
# lifted for the move and set again.
proc rewire {iterm net} {
    set inst [$iterm getInst]
    set inst_touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set old_touch [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $old_touch
    }
    set net_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $net_touch
    $inst setDoNotTouch $inst_touch
}

switch $fault {

    channel {
        # CHANNEL CLUSTER REMOVED

        # The grid cluster nearest the middle of the pin channel between
        # trace slices 0 and 1 goes, with its ties and tie nets.
        set columns [dict create]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] && [regexp {bank\d_slice(\d)} [$inst getName] -> slice]} {
                set box [$inst getBBox]
                dict lappend columns $slice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set x0 [tcl::mathfunc::max {*}[lmap box [dict get $columns 0] {lindex $box 2}]]
        set x1 [tcl::mathfunc::min {*}[lmap box [dict get $columns 1] {lindex $box 0}]]
        set y0 [tcl::mathfunc::min {*}[lmap box [dict get $columns 0] {lindex $box 1}]]
        set y1 [tcl::mathfunc::max {*}[lmap box [dict get $columns 0] {lindex $box 3}]]
        set clusters [dict create]
        foreach inst [$block getInsts] {
            if {[regexp {^spare_(tie_)?grid(\d+)_\d+$} [$inst getName] -> tie cluster]} {
                dict lappend clusters $cluster $inst
            }
        }
        set best ""
        dict for {cluster insts} $clusters {
            set x 0
            set y 0
            foreach inst $insts {
                set box [$inst getBBox]
                incr x [expr {([$box xMin] + [$box xMax]) / 2 / [llength $insts]}]
                incr y [expr {([$box yMin] + [$box yMax]) / 2 / [llength $insts]}]
            }
            if {$x < $x0 || $x > $x1 || $y < $y0 || $y > $y1} continue
            set offset [expr {abs($y - ($y0 + $y1) / 2)}]
            if {$best eq "" || $offset < [lindex $best 1]} {
                set best [list $cluster $offset $x $y]
            }
        }
        if {$best eq ""} {
            error "no grid cluster in the channel"
        }
        lassign $best cluster - x y
        puts [format "bad copy: grid cluster %d at x %.2f y %.2f um removed" $cluster \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        set insts [dict get $clusters $cluster]
        foreach inst $insts {
            $inst setDoNotTouch 0
        }
        foreach inst $insts {
            set net [[output_of $inst] getNet]
            if {$net ne "NULL"} {
                $net setDoNotTouch 0
                odb::dbNet_destroy $net
            }
        }
        foreach inst $insts {
            odb::dbInst_destroy $inst
        }
    }

    pair {
        # PAIRS APART

        # Bit 3's TIELO 1 um east along its row, bit 5's TIEHI one row up.
        set low [revision_tie 3 low]
        $low setPlacementStatus PLACED
        lassign [$low getLocation] x y
        $low setLocation [expr {$x + $dbu}] $y
        set high [revision_tie 5 high]
        $high setPlacementStatus PLACED
        lassign [$high getLocation] x y
        $high setLocation $x [expr {$y + [[[$high getMaster] getSite] getHeight]}]
        puts "bad copy: [$low getName] and [$high getName] moved"
    }

    flop_far {
        # FLOP MOVED AWAY FROM ITS PAIR

        # Bit 6's flop 6 um west of where it was placed.
        set flop [revision_flop 6]
        lassign [$flop getLocation] x y
        $flop setLocation [expr {$x - 6 * $dbu}] $y
        puts "bad copy: [$flop getName] moved 6 um west"
    }

    wrong_tie {
        # FLOP D ON THE OTHER TIE

        # Bit 2's D leaves its TIELO for the TIEHI of its pair.
        set output [output_of [revision_tie 2 high]]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block bad_revision_2_high]
            rewire $output $net
        }
        rewire [[revision_flop 2] findITerm D] $net
        puts "bad copy: D of [[revision_flop 2] getName] on [$net getName]"
    }

    both_open {
        # BOTH TIES OF A BIT OPEN

        # Bit 4's D joins the tie net of bit 5.
        set net [[[revision_flop 5] findITerm D] getNet]
        rewire [[revision_flop 4] findITerm D] $net
        puts "bad copy: D of [[revision_flop 4] getName] on [$net getName]"
    }

    fanout {
        # TWELVE INPUTS ON A GRID TIE

        # Inputs move from the second tie of grid cluster 0 to the first.
        set ties {}
        foreach inst [$block getInsts] {
            if {[regexp {^spare_tie_grid0_\d+$} [$inst getName]]} {
                lappend ties $inst
            }
        }
        lassign [lsort -command by_name $ties] first second
        set target [[output_of $first] getNet]
        set count 0
        foreach iterm [$target getITerms] {
            incr count [$iterm isInputSignal]
        }
        foreach iterm [[[output_of $second] getNet] getITerms] {
            if {$count >= 12} break
            if {![$iterm isInputSignal]} continue
            rewire $iterm $target
            incr count
        }
        puts "bad copy: [$first getName] drives $count inputs"
    }

    spare_rules {
        # GRID AND BANK RULES

        # In grid cluster 3: a gate without dont_touch, an output on a net,
        # an input on a tie of cluster 4, an RVT gate and an added flop. In
        # the bank: an input of band 0 on a tie of band 1.
        set gates {}
        foreach inst [$block getInsts] {
            if {[regexp {^spare_grid3_\d+$} [$inst getName]]} {
                lappend gates $inst
            }
        }
        lassign [lsort -command by_name $gates] loose output input slow
        $loose setDoNotTouch 0
        rewire [output_of $output] [odb::dbNet_create $block bad_spare_output]
        rewire [first_input $input] [$block findNet spare_tie_grid4_0_net]
        $slow setDoNotTouch 0
        $slow swapMaster [$db findMaster [regsub {_L$} [[$slow getMaster] getName] _R]]
        $slow setDoNotTouch 1
        set flop [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_L] spare_grid3_99]
        $flop setLocation {*}[$loose getLocation]
        $flop setPlacementStatus PLACED
        $flop setDoNotTouch 1
        rewire [first_input [$block findInst spare_port0_0]] [$block findNet spare_tie_port1_0_net]
        puts "bad copy: [$loose getName] [$output getName] [$input getName] [$slow getName] [$flop getName] spare_port0_0"
    }

    taken {
        # GRID SPARE TAKEN

        # spare_grid5_2 as a revision would take it: its output on a new net
        # and its first input off the tie. A plan that names these nets is
        # written beside the copy, and one that names another input net.
        set spare [$block findInst spare_grid5_2]
        set output [output_of $spare]
        set input [first_input $spare]
        rewire $output [odb::dbNet_create $block taken_output]
        rewire $input [odb::dbNet_create $block taken_input]
        set output_pin [[$output getMTerm] getName]
        set input_pin [[$input getMTerm] getName]
        set base [file rootname $::env(PTU_BAD_ODB)]
        set file [open ${base}_plan.txt w]
        puts $file "spare spare_grid5_2 $output_pin taken_output $input_pin=taken_input"
        close $file
        set file [open ${base}_wrong_plan.txt w]
        puts $file "spare spare_grid5_2 $output_pin taken_output $input_pin=other_net"
        close $file
        puts "bad copy: spare_grid5_2 taken, plans ${base}_plan.txt and ${base}_wrong_plan.txt"
    }

    default {
        error "no bad case $fault"
    }
}

write_db $::env(PTU_BAD_ODB)
