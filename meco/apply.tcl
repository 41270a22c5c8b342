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
        endpoint {}
        default {
            error "meco: cannot read plan line: $line"
        }
    }
}
close $file
puts "meco: [llength $taken] spares taken, [llength $cut_pins] inputs taken off their ties, [dict size $routed_nets] nets to route"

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
# ASAP7 cell pins lie on M1 alone, so a pin's bounding box is its shape.
foreach item $cut_pins {
    lassign $item tie iterm
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
                lappend layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[lsort -unique $layers] ne "M1"} {
        error "meco: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has shapes on [lsort -unique $layers]"
    }
    set box [$iterm getBBox]
    puts $out "cut $tie M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
set cut_nets [lsort -unique [lmap item $cut_pins {lindex $item 0}]]
foreach name $cut_nets {
    foreach iterm [[find_net $name] getITerms] {
        set box [$iterm getBBox]
        puts $out "pin $name M1 [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}
foreach inst $taken {
    lassign [$inst getLocation] x y
    puts $out "spare [$inst getName] [[$inst getMaster] getName] $x $y"
}
close $out

write_db $::env(MECO_EDIT_ODB)
write_def $::env(MECO_EDIT_DEF)
