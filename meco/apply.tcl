source $::env(PTU_ROOT)/eco/revision_field.tcl
read_db $::env(MECO_START_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_net {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "meco: no cell $name"
    }
    return $inst
}

# REWIRING

# Each spare keeps its place and master. An input taken for the change
# leaves its tie net, whose wire to that pin is cut later and whose other
# branches stay. Every net that gains a pin, and every new net, is routed
# again.
set routed_nets [dict create]
set cut_pins {}
set taken {}
set moved 0
set revision ""
set file [open $::env(MECO_PLAN)]
while {[gets $file line] >= 0} {
    set fields [split $line " "]
    switch [lindex $fields 0] {
        spare {
            lassign $fields - name output_pin output_net
            set inst [find_inst $name]
            if {![string match spare_port* [$inst getName]]} {
                error "meco: $name is not a spare gate"
            }
            $inst setDoNotTouch 0
            lappend taken $inst
            set net [find_net $output_net]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $output_net]
            }
            set iterm [$inst findITerm $output_pin]
            if {[$iterm getNet] ne "NULL"} {
                error "meco: $name/$output_pin is already connected"
            }
            $iterm connect $net
            dict set routed_nets [$net getName] 1
            foreach assignment [lrange $fields 4 end] {
                lassign [split $assignment =] pin signal
                set iterm [$inst findITerm $pin]
                set tie [$iterm getNet]
                if {$tie eq "NULL" || ![string match spare_tie_* [$tie getName]]} {
                    error "meco: $name/$pin is not on a spare tie net"
                }
                $tie setDoNotTouch 0
                lappend cut_pins [list [$tie getName] $iterm]
                $iterm disconnect
                set net [find_net $signal]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $signal]
                }
                $iterm connect $net
                dict set routed_nets [$net getName] 1
            }
        }
        load {
            lassign $fields - name pin signal
            set iterm [[find_inst $name] findITerm $pin]
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect [find_net $signal]
            dict set routed_nets [$old getName] 1
        }
        revision {
            set revision [lindex $fields 1]
        }
        move {
            # A revision flop's D pin leaves the tie of its pair that drives
            # it for the other one. The old tie net's branch to the pin is
            # cut like a spare tie's, and the new tie net is routed.
            lassign $fields - flop_name pin tie_name tie_pin
            set flop [find_inst $flop_name]
            set tie [find_inst $tie_name]
            if {![regexp {u_revision_id\.revision\\?\[(\d+)\\?\]} [$flop getName] -> bit]
                    || ![regexp {u_revision_id\.g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} [$tie getName] -> tie_bit kind]
                    || $bit != $tie_bit} {
                error "meco: $flop_name/$pin cannot move to $tie_name"
            }
            set iterm [$flop findITerm $pin]
            set old [$iterm getNet]
            set other [expr {$kind eq "high" ? "low" : "high"}]
            set old_driver NULL
            if {$old ne "NULL"} {
                foreach item [$old getITerms] {
                    if {[$item isOutputSignal]} {
                        set old_driver [$item getInst]
                    }
                }
            }
            if {$old_driver eq "NULL" || ![string match *u_tie_$other [$old_driver getName]]} {
                error "meco: $flop_name/$pin is not on the $other tie of bit $bit"
            }
            set tie_iterm [$tie findITerm $tie_pin]
            set net [$tie_iterm getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block revision_tie_${kind}_$bit]
                $tie_iterm connect $net
            }
            $old setDoNotTouch 0
            $iterm disconnect
            $old setDoNotTouch 1
            lappend cut_pins [list [$old getName] $iterm]

            # A tie net left with no load keeps no route guides, which the
            # detailed router would find unvisited by its pin (DRT-0222).
            set loads 0
            foreach item [$old getITerms] {
                incr loads [$item isInputSignal]
            }
            if {$loads == 0} {
                $old clearGuides
            }
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch 1
            dict set routed_nets [$net getName] 1
            incr moved
        }
        endpoint {}
        default {
            error "meco: cannot read plan line: $line"
        }
    }
}
close $file
puts "meco: [llength $taken] spares taken, $moved revision D pins moved, [llength $cut_pins] inputs taken off their ties, [dict size $routed_nets] nets to route"
check_revision_field $block $revision meco

# The nets to route lose their wires here. A tie net keeps its wire, and
# the cut list gives the pin shapes whose branch is removed from it.
foreach name [dict keys $routed_nets] {
    set net [find_net $name]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
        error "meco: $name is a supply or clock net"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set out [open $::env(MECO_NETS) w]

# dont_touch is not carried by DEF, so the start database's marks are
# listed for finish.tcl, taken spares and their ties included.
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch] || [lsearch -exact $taken $inst] >= 0} {
        puts $out "touch inst [$inst getName]"
    }
}
foreach item $cut_pins {
    dict set touched_ties [lindex $item 0] 1
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch] || [info exists touched_ties] && [dict exists $touched_ties [$net getName]]} {
        puts $out "touch net [$net getName]"
    }
}
foreach name [dict keys $routed_nets] {
    puts $out "route $name"
}
# Pin shapes by metal layer, one box a layer. ASAP7 gate pins lie on M1
# alone, and the scan flop's D pin has an M2 bar over its M1 shape, where
# the router may land instead.
proc pin_boxes {iterm} {
    set transform [[$iterm getInst] getTransform]
    lassign [$transform getOffset] dx dy
    set orient [$transform getOrient]
    set boxes [dict create]
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            switch $orient {
                R0 {set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]}
                MX {set corners [list [$box xMin] [expr {-[$box yMax]}] [$box xMax] [expr {-[$box yMin]}]]}
                MY {set corners [list [expr {-[$box xMax]}] [$box yMin] [expr {-[$box xMin]}] [$box yMax]]}
                R180 {set corners [list [expr {-[$box xMax]}] [expr {-[$box yMax]}] [expr {-[$box xMin]}] [expr {-[$box yMin]}]]}
                default {error "meco: [[$iterm getInst] getName] has orientation $orient"}
            }
            lassign $corners x1 y1 x2 y2
            set corners [list [expr {$x1 + $dx}] [expr {$y1 + $dy}] [expr {$x2 + $dx}] [expr {$y2 + $dy}]]
            set name [$layer getName]
            if {[dict exists $boxes $name]} {
                lassign [dict get $boxes $name] a1 b1 a2 b2
                lassign $corners x1 y1 x2 y2
                set corners [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
            }
            dict set boxes $name $corners
        }
    }
    set bbox [$iterm getBBox]
    set all {}
    dict for {name corners} $boxes {
        lassign $corners x1 y1 x2 y2
        if {$all eq ""} {
            set all $corners
        }
        lassign $all a1 b1 a2 b2
        set all [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
    }
    if {$all ne [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
        error "meco: shapes of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] do not fill its box"
    }
    return $boxes
}

foreach item $cut_pins {
    lassign $item tie iterm
    dict for {layer corners} [pin_boxes $iterm] {
        puts $out "cut $tie $layer [join $corners { }]"
    }
}
set cut_nets [lsort -unique [lmap item $cut_pins {lindex $item 0}]]
foreach name $cut_nets {
    foreach iterm [[find_net $name] getITerms] {
        dict for {layer corners} [pin_boxes $iterm] {
            puts $out "pin $name $layer [join $corners { }]"
        }
    }
}
foreach inst $taken {
    lassign [$inst getLocation] x y
    puts $out "spare [$inst getName] [[$inst getMaster] getName] $x $y"
}
close $out

write_db $::env(MECO_EDIT_ODB)
write_def $::env(MECO_EDIT_DEF)
