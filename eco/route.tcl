source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PTU_FLOW_DIR)/reroute.tcl
read_db $::env(ECO_CONES_ODB)
set block [ord::get_db_block]

# NETS AND CELLS OF THE PATCH

set nets {}
set file [open $::env(ECO_NETS)]
while {[gets $file name] >= 0} {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        lappend nets $net
    }
}
close $file

set new_cells {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
    set step [split $line " "]
    if {[lindex $step 0] in {cell spare}} {
        lappend new_cells [$block findInst [lindex $step 1]]
    }
}
close $file
puts "eco: [llength $nets] nets and [llength $new_cells] new cells"

# NEIGHBOURS

# A pin beside a new cell can lose its access point to the new cell's pins,
# and the router then stops (DRT-1231) on a net that the patch did not
# touch. The nets of the cells that abut a new cell in its row are routed
# again with the patch's own.
set neighbours 0
if {$::env(ECO_REROUTE_NEIGHBOURS) && !$::env(ECO_ROUTE_ALL)} {
    set reach [expr {round(0.5 * [$block getDbUnitsPerMicron])}]
    set rows [dict create]
    foreach inst $new_cells {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
    }
    set known [dict create]
    foreach net $nets {
        dict set known [$net getName] 1
    }
    set is_new [name_set $new_cells]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE" || [dict exists $is_new [$inst getName]]} continue
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} continue
        foreach span [dict get $rows [$box yMin]] {
            if {[$box xMax] < [lindex $span 0] || [$box xMin] > [lindex $span 1]} continue
            foreach net [signal_nets $inst] {
                if {![dict exists $known [$net getName]]} {
                    dict set known [$net getName] 1
                    lappend nets $net
                    incr neighbours
                }
            }
        }
    }
}
puts "eco: $neighbours nets of neighbouring cells added"

# ROUTE

# By default every signal and clock net is routed again from new guides.
# Routing only the patch's nets among the wires of the others left hundreds
# of violations on the release layout (M5 straps every 5.4 um), as did the
# hold buffers of its repair stage, while a whole route of the same layout
# was clean. ECO_ROUTE_ALL=0 routes the patch's nets alone.
if {$::env(ECO_ROUTE_ALL)} {
    set nets [routed_nets]
    puts "eco: every net routed again, [llength $nets] nets"
}
set violations [route_with_retry $nets route]
if {$violations != 0} {
    error "eco: detailed route left $violations violations"
}

# Rerouted nets can break the antenna rules.
if {[check_antennas] > 0} {
    repair_antennas
    set violations [reroute_detailed route_antenna]
    if {$violations != 0 || [check_antennas] > 0} {
        error "eco: antenna repair left $violations violations"
    }
}

write_db $::env(ECO_ROUTED_ODB)
