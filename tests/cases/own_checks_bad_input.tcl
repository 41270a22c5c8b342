read_db $::env(PTU_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

switch $::env(PTU_BAD_CASE) {
    slvt {
        # Every logic cell that has an SLVT twin is swapped to it, well over
        # the 32% target.
        set swapped 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$inst isDoNotTouch]} continue
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> stem]} continue
            set twin [[ord::get_db] findMaster ${stem}SL]
            if {$twin eq "NULL"} continue
            $inst swapMaster $twin
            incr swapped
        }
        puts "cells swapped to SLVT: $swapped"
    }
    high_wire {
        # One signal net gets a routed wire on M8, up from M7 by a via.
        set net [[$block findBTerm freeze] getNet]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            set wire [odb::dbWire_create $net]
        }
        set up_via NULL
        foreach via [$tech getVias] {
            if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
                set up_via $via
                break
            }
        }
        if {$up_via eq "NULL"} {
            error "no via from M7 to M8"
        }
        set encoder [odb::dbWireEncoder]
        $encoder begin $wire
        $encoder newPath [$tech findLayer M7] ROUTED
        $encoder addPoint 20000 20000
        $encoder addTechVia $up_via
        $encoder addPoint 20000 30000
        $encoder end
        puts "net [$net getName] given a wire up to M8"
    }
    default {
        error "no bad case $::env(PTU_BAD_CASE)"
    }
}

write_db $::env(PTU_BAD_ODB)
