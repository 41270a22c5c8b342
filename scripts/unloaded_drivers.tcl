if {![info exists ::env(PTU_ODB)]} {
    puts "FAIL: PTU_ODB does not name a database"
    exit 1
}
read_db $::env(PTU_ODB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    puts "FAIL: $::env(PTU_ODB) holds no placed block"
    exit 1
}
set units [$block getDbUnitsPerMicron]

proc has_load {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            return 1
        }
    }
    return 0
}

# DRIVERS WITHOUT LOAD

# Output pins of cells, and input ports, whose net has no load or that have
# no net at all (the spare gates' outputs are left without one).
set drivers {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [has_load [$iterm getNet]]} continue
        lappend drivers [list pin $inst $iterm]
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[has_load [$bterm getNet]]} continue
    lappend drivers [list port $bterm ""]
}

# CLASSES

# Every register is a 32-bit word, so the slave does not read the two low
# address bits of either channel.
set unread_ports {axi_awaddr[0] axi_awaddr[1] axi_araddr[0] axi_araddr[1]}

# Before the chains are stitched, each scan flop's SI pin sits on its own QN
# net. Timing-driven global placement buffers those nets, and where a flop
# is far from its functional loads it can leave a buffer beside the flop
# whose only load is that SI pin. The stitch then moves SI to the chain,
# and the buffer drives nothing. Such a buffer is a place* buffer fed by a
# scan flop's QN and placed within 5 um of that flop. Later timing repair
# may split the flop's QN net and put its own buffers between the flop and
# the orphan (revision C: rebuffer14373 between u_timebase.stamp[10] and
# place13664), so the input is traced back through at most three buffers
# to the scan flop; the 5 um reach is still measured to that flop.
set stitch_reach [expr {5.0 * $units}]
set stitch_depth 3
proc stitch_source {net depth} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set driver [$iterm getInst]
        set master [[$driver getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "QN" && [string match SDFH* $master]} {
            return $driver
        }
        if {$depth > 0 && [string match BUF* $master]} {
            set input [$driver findITerm A]
            if {$input ne "NULL"} {
                return [stitch_source [$input getNet] [expr {$depth - 1}]]
            }
        }
    }
    return ""
}
proc stitch_orphan {inst} {
    if {![string match place* [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
        return 0
    }
    set flop [stitch_source [$input getNet] $::stitch_depth]
    if {$flop eq ""} {
        return 0
    }
    lassign [$inst getLocation] x y
    lassign [$flop getLocation] flop_x flop_y
    return [expr {abs($x - $flop_x) + abs($y - $flop_y) <= $::stitch_reach}]
}

# Each bit of the revision field keeps both of its ties, and the one that
# its flop's D is not on has an open output. Exactly one open tie a bit is
# expected; a bit with both ties open has lost its flop's D.
set open_revision_ties [dict create]
foreach driver $drivers {
    lassign $driver kind object iterm
    if {$kind ne "pin"} continue
    set name [string map {\\ {}} [$object getName]]
    if {[regexp {^u_regs\.u_revision_id\.g_bit\[(\d+)\]\.u_tie_(high|low)$} $name -> bit]} {
        dict lappend open_revision_ties $bit $object
    }
}

set classes {spare_gates spare_grid_gates spare_ties revision_ties unread_ports stitch_orphans unknown}
set labels [dict create \
    spare_gates "spare gate outputs of the bank (spare_port*)" \
    spare_grid_gates "spare gate outputs of the grid (spare_grid*)" \
    spare_ties "spare tie outputs (spare_tie_*)" \
    revision_ties "unused revision ties, one a bit" \
    unread_ports "unread address ports" \
    stitch_orphans "placement buffers cut off by the scan stitch" \
    unknown "in no known class"]
set members [dict create]
foreach class $classes {
    dict set members $class {}
}
foreach driver $drivers {
    lassign $driver kind object iterm
    if {$kind eq "port"} {
        set name [$object getName]
        set class [expr {$name in $unread_ports ? "unread_ports" : "unknown"}]
    } else {
        set name "[$object getName]/[[$iterm getMTerm] getName]"
        set bare [string map {\\ {}} [$object getName]]
        if {[regexp {^spare_port\d+_\d+$} [$object getName]]} {
            set class spare_gates
        } elseif {[regexp {^spare_grid\d+_\d+$} [$object getName]]} {
            set class spare_grid_gates
        } elseif {[regexp {^spare_tie_(port|grid)\d+_\d+$} [$object getName]]} {
            set class spare_ties
        } elseif {[regexp {^u_regs\.u_revision_id\.g_bit\[(\d+)\]\.u_tie_(high|low)$} $bare -> bit]} {
            set class [expr {[llength [dict get $open_revision_ties $bit]] == 1 ? "revision_ties" : "unknown"}]
        } elseif {[stitch_orphan $object]} {
            set class stitch_orphans
        } else {
            set class unknown
        }
    }
    dict lappend members $class $name
}
dict for {bit ties} $open_revision_ties {
    if {[llength $ties] > 1} {
        puts "FAIL: both revision ties of bit $bit have open outputs"
    }
}

# REPORT

foreach class $classes {
    set names [lsort -dictionary [dict get $members $class]]
    set shown [lrange $names 0 3]
    if {[llength $names] > 4} {
        lappend shown ...
    }
    puts [format "%-48s %5d  %s" [dict get $labels $class] [llength $names] [join $shown " "]]
}
set total [llength $drivers]
set unknown [dict get $members unknown]
if {[llength $unknown]} {
    puts "FAIL: [llength $unknown] of $total drivers without load are in no known class: [lrange $unknown 0 9]"
    exit 1
}
puts "pass: $total drivers without load, each in a known class"
