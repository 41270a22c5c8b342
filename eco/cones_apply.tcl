source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PTU_FLOW_DIR)/reroute.tcl
source $::env(PTU_ROOT)/eco/sizing.tcl
source $::env(PTU_ROOT)/eco/revision_field.tcl
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "cones: no cell $name in the database"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cones: [$inst getName] has no pin $pin"
    }
    return $iterm
}

# Nets whose pins change are kept by name for the route stage.
set touched [dict create]
proc touch {net} {
    global touched
    if {$net ne "NULL"} {
        dict set touched [$net getName] 1
    }
}

proc reference_net {kind args} {
    global new_nets
    switch $kind {
        new {
            return [dict get $new_nets [lindex $args 0]]
        }
        pin {
            set net [[find_iterm [find_inst [lindex $args 0]] [lindex $args 1]] getNet]
        }
        port {
            set bterm [[ord::get_db_block] findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "cones: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
        }
    }
    if {$net eq "NULL"} {
        error "cones: $kind $args drives no net"
    }
    return $net
}

proc join_pin {iterm net} {
    set was_dont_touch [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $was_dont_touch
    touch $net
}

# PLAN

set plan {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
    lappend plan [split $line " "]
}
close $file

# TIMING OF THE START

# The new cones join existing nets. The timing of each net that they join
# is taken here, on the placement estimate that the flow fitted to
# sign-off's extraction, and checked again once the new cells are placed.
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}
source $::env(PTU_FLOW_DIR)/layer_rc.tcl
estimate_parasitics -placement

set joined [dict create]
foreach step $plan {
    if {[lindex $step 0] in {connect rewire} && [lindex $step 3] eq "pin"} {
        set driver [lindex $step 4]/[lindex $step 5]
        dict lappend joined $driver [lrange $step 1 2]
    }
}
proc driver_iterm {driver} {
    set slash [string last / $driver]
    return [find_iterm [find_inst [string range $driver 0 [expr {$slash - 1}]]] [string range $driver [expr {$slash + 1}] end]]
}

# Slack at an old load would count the new paths behind it, so the old
# loads are judged by their latest arrival.
proc latest_arrival {pin} {
    set object [sta::find_pin $pin]
    set latest -1e30
    foreach property {arrival_max_rise arrival_max_fall} {
        set value [get_property $object $property]
        if {[string is double -strict $value]} {
            set latest [expr {max($latest, $value)}]
        }
    }
    return $latest
}

proc load_pins {driver} {
    set pins {}
    foreach iterm [[[driver_iterm $driver] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
    }
    return $pins
}

set arrival_before [dict create]
set slack_before [dict create]
foreach driver [dict keys $joined] {
    foreach pin [load_pins $driver] {
        dict set arrival_before $pin [latest_arrival $pin]
        dict set slack_before $pin [slack $pin max]
    }
}

# FILLER UNDER THE NEW CELLS

set cleared 0
foreach step $plan {
    if {[lindex $step 0] eq "clear"} {
        odb::dbInst_destroy [find_inst [lindex $step 1]]
        incr cleared
    }
}

# NEW CELLS, SPARES AND NETS

# A new cell is put at the place that the plan gives, and legalized below.
set new_cells {}
set spares {}
set new_nets [dict create]
foreach step $plan {
    switch [lindex $step 0] {
        cell {
            lassign $step - name master_name x y
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "cones: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend new_cells $inst
        }
        spare {
            # A spare is freed from its tie net, which stays dont_touch.
            set inst [find_inst [lindex $step 1]]
            $inst setDoNotTouch 0
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set net [$iterm getNet]
                    $net setDoNotTouch 0
                    $iterm disconnect
                    $net setDoNotTouch 1
                }
            }
            lappend spares $inst
        }
        net {
            dict set new_nets [lindex $step 1] [odb::dbNet_create $block [lindex $step 1]]
        }
    }
}

# CONNECTIONS

set rewired 0
foreach step $plan {
    switch [lindex $step 0] {
        connect {
            set iterm [find_iterm [find_inst [lindex $step 1]] [lindex $step 2]]
            join_pin $iterm [reference_net {*}[lrange $step 3 end]]
        }
        rewire {
            set iterm [find_iterm [find_inst [lindex $step 1]] [lindex $step 2]]
            touch [$iterm getNet]
            $iterm disconnect
            join_pin $iterm [reference_net {*}[lrange $step 3 end]]
            incr rewired
        }
    }
}

# REVISION FIELD

# A revision bit moves its flop's D pin to the other tie of its pair. Both
# tie nets are dont_touch and stay so, and no cell changes.
set moved 0
foreach step $plan {
    if {[lindex $step 0] ne "move"} continue
    lassign $step - flop_name pin tie_name tie_pin
    set iterm [find_iterm [find_inst $flop_name] $pin]
    set tie_iterm [find_iterm [find_inst $tie_name] $tie_pin]
    set net [$tie_iterm getNet]
    if {$net eq "NULL"} {
        if {![regexp {g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} $tie_name -> bit kind]} {
            error "cones: $tie_name is not a revision tie"
        }
        set net [odb::dbNet_create $block revision_tie_${kind}_$bit]
        $tie_iterm connect $net
        $net setDoNotTouch 1
    }
    set old [$iterm getNet]
    set was_dont_touch [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $was_dont_touch
    join_pin $iterm $net
    incr moved

    # The tie that the flop leaves keeps its net with no load, as the
    # unused tie of every other bit has. Its old wire and route guides go,
    # and the net is not routed: the global router skips a net of one pin
    # and leaves its old guides, and the detailed router then stops on its
    # pin (DRT-0222, not visited by any guide).
    set loads 0
    foreach other [$old getITerms] {
        incr loads [$other isInputSignal]
    }
    if {$loads == 0} {
        if {[$old getWire] ne "NULL"} {
            odb::dbWire_destroy [$old getWire]
        }
        $old clearGuides
        dict unset touched [$old getName]
    } else {
        touch $old
    }
}

# DEAD CELLS

set removed 0
set emptied {}
foreach step $plan {
    if {[lindex $step 0] ne "remove"} continue
    set inst [find_inst [lindex $step 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            touch $net
            lappend emptied $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed
}

# Nets go in name order. Sorted handles follow their memory addresses, and
# the order of destruction decides which table slots the new nets take,
# hence the order in which the router takes the nets.
set destroyed 0
foreach name [lsort -unique [lmap net $emptied {$net getName}]] {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
        incr destroyed
    }
}
puts "cones: $cleared fillers cleared, [llength $new_cells] cells added, [llength $spares] spares taken, $rewired endpoints rewired, $removed cells and $destroyed nets removed"
puts "cones: $moved revision D pins moved to the other tie of their pair"

check_revision_field $block [lindex [lsearch -inline -index 0 $plan revision] 1] cones

global_connect

# LEGALIZATION

# Every other cell is locked, so that only the new cells move, and placed
# again afterwards.
set is_new [dict create]
foreach inst $new_cells {
    dict set is_new [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $is_new [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set targets [dict create]
foreach inst $new_cells {
    dict set targets [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set farthest 0
set total 0
foreach inst $new_cells {
    lassign [dict get $targets [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double([$block getDbUnitsPerMicron])}]
    set farthest [expr {max($farthest, $distance)}]
    set total [expr {$total + $distance}]
}
if {[llength $new_cells]} {
    puts [format "cones: new cells legalized %.2f um from their places on average, %.2f um at most" \
        [expr {$total / [llength $new_cells]}] $farthest]
}

# SIZING FOR THE NEW PLACES

# The new paths are timed on the placement estimate that the flow fitted to
# sign-off's extraction. Where one fails, the cells on its worst path get a
# stronger drive, and then a faster threshold voltage, each round legalized
# with the rest locked. Cells of the start database that change here count
# as resized, and moved if legalization moves them.
set endpoints {}
foreach step $plan {
    if {[lindex $step 0] eq "rewire"} {
        lappend endpoints [lindex $step 1]/[lindex $step 2]
    }
}
estimate_parasitics -placement
report_endpoints placed $endpoints

# ISOLATION OF JOINED DRIVERS

# Where the new loads make an old load of a driver arrive more than 5 ps
# later and leave it less than 20 ps of its former slack, a buffer beside
# the driver carries the new loads, so that the old paths see one small
# input in place of the new wires.
set isolated {}
dict for {driver loads} $joined {
    set delay -1e30
    set critical 0
    foreach pin [load_pins $driver] {
        if {![dict exists $arrival_before $pin]} continue
        set later [expr {[latest_arrival $pin] - [dict get $arrival_before $pin]}]
        set delay [expr {max($delay, $later)}]
        if {$later > 5.0 && [dict get $slack_before $pin] - $later < 20.0} {
            set critical 1
        }
    }
    if {!$critical} continue
    set source [driver_iterm $driver]
    set index [llength $isolated]
    set master [$db findMaster $::env(ECO_ISOLATION_BUFFER)]
    set buffer [odb::dbInst_create $block $master eco_isolation_$index]
    set box [$source getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block eco_isolation_net_$index]
    [$buffer findITerm A] connect [$source getNet]
    [$buffer findITerm Y] connect $net
    foreach load $loads {
        lassign $load name pin
        set iterm [find_iterm [find_inst $name] $pin]
        $iterm disconnect
        $iterm connect $net
    }
    touch $net
    touch [$source getNet]
    lappend isolated $buffer
    puts [format "eco: %s isolated, its old loads up to %.1f ps later with the new ones" $driver $delay]
}
if {[llength $isolated]} {
    global_connect
    legalize_only $isolated 1.0
    estimate_parasitics -placement
    report_endpoints isolated $endpoints
    set new_cells [concat $new_cells $isolated]
    foreach inst $isolated {
        dict set is_new [$inst getName] 1
    }
}

set hold_floor [expr {min([worst_slack $endpoints min], $::env(HOLD_SLACK_MARGIN))}]
set resized {}
set grown {}
foreach step {drive drive drive voltage voltage} {
    if {![llength [failing $endpoints]]} break
    set changed [swap_round [sizing_cells $endpoints] $step $endpoints $hold_floor {estimate_parasitics -placement}]
    if {![llength $changed]} continue
    if {$step eq "drive"} {
        legalize_only $changed 1.0
        estimate_parasitics -placement
        set grown [concat $grown $changed]
    }
    set resized [concat $resized $changed]
    report_endpoints "$step round," $endpoints
}
set sized_old 0
foreach inst [lsort -unique $resized] {
    if {![dict exists $is_new [$inst getName]] && [lsearch -exact $spares $inst] < 0} {
        incr sized_old
    }
}
puts "eco: [llength [lsort -unique $resized]] cells sized, $sized_old of them from the start database"

# Cells that the plan placed, and those that took a stronger drive, are
# touched too, since legalization moved them. A change of threshold voltage
# keeps the footprint and the wires.
foreach inst [lsort -unique [concat $new_cells $spares $grown]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
            touch [$iterm getNet]
        }
    }
}

set file [open $::env(ECO_NETS) w]
foreach name [lsort [dict keys $touched]] {
    puts $file $name
}
close $file
puts "cones: [dict size $touched] nets to route again"

write_db $::env(ECO_CONES_ODB)
