# HOLD BUFFERS ON THE ROUTED DATABASE

# The repair stage's hold lists give each endpoint pin below the target at
# the fast and slow corners. Each such pin gets a short chain of hold
# buffers in front of it, placed beside its cell with every other cell
# locked, and only the nets that the chain touches (and those of the cells
# beside it) are routed again. The session reads no extraction, since
# extract_parasitics drops the routing's patches from the database that it
# reads. The layout checks of the stage then time the result at each corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PTU_FLOW_DIR)/reroute.tcl
read_db $::env(REPAIR_INPUT_ODB)
set block [ord::get_db_block]
set target $::env(REPAIR_HOLD_TARGET)

proc pin_named {name} {
    set slash [string last / $name]
    set cell [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]
    get_pins -quiet $cell/[string range $name [expr {$slash + 1}] end]
}

# PLAN

# Delays of one BUFx2 (RVT) at a hold buffer's load, taken low for the count
# and high for the setup cost, from the close-4 sign-off reports.
set buffer_cell BUFx2_ASAP7_75t_R
set delay_fast 10.0
set delay_slow 25.0
set setup_cost 40.0
set setup_margin 10.0
set max_buffers 3

set fast [dict create]
set file [open $::env(REPAIR_HOLD_FAST)]
while {[gets $file line] >= 0} {
    dict set fast [lindex $line 0] [lindex $line 1]
}
close $file

set plan {}
set skipped 0
set file [open $::env(REPAIR_HOLD_SLOW)]
while {[gets $file line] >= 0} {
    lassign $line name slow_slack setup_slack
    set fast_slack [expr {[dict exists $fast $name] ? [dict get $fast $name] : 1e6}]
    set count 0
    foreach {slack delay} [list $fast_slack $delay_fast $slow_slack $delay_slow] {
        if {$slack < $target} {
            set count [expr {max($count, int(ceil(($target - $slack) / $delay)))}]
        }
    }
    if {$count == 0} continue

    # A macro's input is left. Its net is long and ends in the macro's pin
    # channel, and in the release run the router left 347 violations there
    # after a hold buffer had cut such nets.
    set pin [pin_named $name]
    if {[llength $pin] != 1} {
        error "hold: no pin $name"
    }
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock]} {
        puts [format "hold: %s left, macro input, fast %.1f ps, slow %.1f ps" $name $fast_slack $slow_slack]
        incr skipped
        continue
    }
    if {$count > $max_buffers || $setup_slack < $count * $setup_cost + $setup_margin} {
        puts [format "hold: %s left, fast %.1f ps, slow %.1f ps, setup %.1f ps" $name $fast_slack $slow_slack $setup_slack]
        incr skipped
        continue
    }
    lappend plan [list $name $count]
}
close $file
puts "hold: [llength $plan] endpoints to buffer, $skipped left"

if {[llength $plan] == 0} {
    file copy -force $::env(REPAIR_INPUT_ODB) $::env(REPAIR_OUTPUT_ODB)
    exit
}

# BUFFERS

set new_cells {}
set nets {}
set index 0
set units [$block getDbUnitsPerMicron]
foreach step $plan {
    lassign $step name count
    set pin [pin_named $name]
    if {[llength $pin] != 1} {
        error "hold: no pin $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lappend nets [$iterm getNet]
    lassign [$inst getLocation] x y
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set buffer_name holdroute_$index
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name $buffer_name -net_name ${buffer_name}_net
        set cell NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [$driver getInst]
            }
        }
        if {$cell eq "NULL" || ![string match ${buffer_name}* [$cell getName]]} {
            error "hold: $buffer_name was not made"
        }
        lappend new_cells $cell
        incr index
    }
    lappend nets [$iterm getNet]
}
foreach cell $new_cells {
    foreach net [signal_nets $cell] {
        if {$net ni $nets} {
            lappend nets $net
        }
    }
}
puts "hold: [llength $new_cells] buffers on [llength $plan] endpoints"

# PLACEMENT AND ROUTE

# Nets of the cells that abut a new buffer in its row are routed again too,
# since a new pin beside theirs can take their access points (DRT-1231).
# Filler is taken out everywhere, so that a buffer can find a gap beyond
# its neighbours, and placed again after the route.
set fillers 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        odb::dbInst_destroy $inst
        incr fillers
    }
}
puts "hold: $fillers fillers taken out"
legalize_only $new_cells 0.0
global_connect
set reach [expr {round(0.5 * $units)}]
set rows [dict create]
foreach cell $new_cells {
    set box [$cell getBBox]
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
            }
        }
    }
}

# A route that leaves violations drops the buffers: the input database is
# written unchanged, so that the flow goes on and sign-off reports the hold
# endpoints as they were.
set start [clock seconds]
reroute_global $nets
set violations [reroute_detailed hold]
puts "hold: [llength $nets] nets routed again in [expr {[clock seconds] - $start}] s, $violations violations left"
if {$violations != 0} {
    puts "hold: route left $violations violations, buffers dropped and the input database written"
    file copy -force $::env(REPAIR_INPUT_ODB) $::env(REPAIR_OUTPUT_ODB)
    exit
}

# Rerouted nets can break the antenna rules again.
if {[check_antennas] > 0} {
    repair_antennas
    set violations [reroute_detailed hold_antenna]
    if {$violations != 0 || [check_antennas] > 0} {
        error "hold: antenna repair left $violations violations"
    }
}

set file [open $::env(REPAIR_HOLD_PLAN) w]
foreach step $plan {
    puts $file $step
}
close $file

filler_placement -prefix HOLD_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUTPUT_ODB)
