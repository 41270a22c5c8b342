# HOLD AND SLEW BUFFERS ON THE ROUTED DATABASE

# The repair stage's lists give each hold endpoint pin below the target
# and each pin above the slew target, at the fast and slow corners. Each
# hold pin gets a short chain of hold buffers in front of it, and each net
# with a slow pin a buffer at its driver that takes all its loads. The new
# cells are legalized with every other cell locked, and then every net of
# the block is routed again from new guides (REPAIR_ROUTE_ALL=1), or only
# the nets that the buffers touched and those of the cells beside them
# (REPAIR_ROUTE_ALL=0). The session reads no extraction, since
# extract_parasitics drops the routing's patches from the database that it
# reads. The layout checks of the stage then time the result at each
# corner.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PTU_FLOW_DIR)/reroute.tcl
read_db $::env(REPAIR_INPUT_ODB)
set block [ord::get_db_block]
set target $::env(REPAIR_HOLD_TARGET)
set units [$block getDbUnitsPerMicron]

proc pin_named {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return [get_ports -quiet [string map {\[ \\[ \] \\]} $name]]
    }
    set cell [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]
    get_pins -quiet $cell/[string range $name [expr {$slash + 1}] end]
}

proc read_list {file_name} {
    set entries {}
    set file [open $file_name]
    while {[gets $file line] >= 0} {
        lappend entries $line
    }
    close $file
    return $entries
}

# The place of a pin's driver, in microns: a cell's origin or a port's pin.
proc driver_place {net} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            return [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
    }
    error "hold: net [$net getName] has no driver"
}

# HOLD PLAN

# Delays of one BUFx2 (RVT) at a hold buffer's load, taken low for the count
# and high for the setup cost, from the close-4 sign-off reports.
set buffer_cell BUFx2_ASAP7_75t_R
set delay_fast 10.0
set delay_slow 25.0
set setup_cost 40.0
set setup_margin 10.0
set max_buffers 3

set fast [dict create]
foreach line [read_list $::env(REPAIR_HOLD_FAST)] {
    dict set fast [lindex $line 0] [lindex $line 1]
}

# Flops whose clock gets one buffer's delay (repair.tcl), and the hold that
# their data pins lose to it.
set skew_cell BUFx2_ASAP7_75t_R
set skews {}
if {[file exists $::env(REPAIR_SKEW_LIST)]} {
    set skews [read_list $::env(REPAIR_SKEW_LIST)]
}
set ::skewed [dict create]
foreach line $skews {
    dict set ::skewed [lindex $line 0] 1
}
proc skew_loss {name delay} {
    set slash [string last / $name]
    expr {$slash > 0 && [dict exists $::skewed [string range $name 0 [expr {$slash - 1}]]] ? $delay : 0.0}
}

set plan {}
set skipped 0
foreach line [read_list $::env(REPAIR_HOLD_SLOW)] {
    lassign $line name slow_slack setup_slack
    set fast_slack [expr {[dict exists $fast $name] ? [dict get $fast $name] : 1e6}]
    set count 0
    set fast_slack [expr {$fast_slack - [skew_loss $name $delay_fast]}]
    set slow_slack [expr {$slow_slack - [skew_loss $name $delay_slow]}]
    set setup_slack [expr {$setup_slack + [skew_loss $name $delay_fast]}]
    foreach {slack delay} [list $fast_slack $delay_fast $slow_slack $delay_slow] {
        if {$slack < $target} {
            set count [expr {max($count, int(ceil(($target - $slack) / $delay)))}]
        }
    }
    if {$count == 0} continue
    if {[llength [pin_named $name]] != 1} {
        error "hold: no pin $name"
    }
    if {$count > $max_buffers || $setup_slack < $count * $setup_cost + $setup_margin} {
        puts [format "hold: %s left, fast %.1f ps, slow %.1f ps, setup %.1f ps" $name $fast_slack $slow_slack $setup_slack]
        incr skipped
        continue
    }
    lappend plan [list $name $count]
}
puts "hold: [llength $plan] endpoints to buffer, $skipped left"

# SLEW PLAN

# Nets with a pin above the slew target at either corner, by name. A clock
# net's slew belongs to the tree, so one here stops the stage.
set slew_cell BUFx4f_ASAP7_75t_R
set slew_nets [dict create]
foreach file_name [list $::env(REPAIR_SLEW_FAST) $::env(REPAIR_SLEW_SLOW)] {
    foreach line [read_list $file_name] {
        lassign $line name slew
        set pin [pin_named $name]
        if {[llength $pin] != 1} {
            error "hold: no pin $name"
        }
        if {[string first / $name] < 0} {
            set db_net [[[ord::get_db_block] findBTerm $name] getNet]
        } else {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] != 1} {
                error "hold: pin $name has no net"
            }
            set db_net [sta::sta_to_db_net $net]
        }
        if {[$db_net getSigType] ne "SIGNAL"} {
            error "hold: $name over the slew target is on [$db_net getSigType] net [$db_net getName]"
        }
        dict set slew_nets [$db_net getName] $name
    }
}
puts "hold: [dict size $slew_nets] nets over the slew target"

# SIZING PLAN

set sizes {}
if {[info exists ::env(REPAIR_SIZE_LIST)] && [file exists $::env(REPAIR_SIZE_LIST)]} {
    set sizes [read_list $::env(REPAIR_SIZE_LIST)]
}
puts "hold: [llength $sizes] cells to a larger drive"

puts "hold: [llength $skews] flops to a later clock"

# CLOCK LEAF PLAN

# The clock check at the typical corner after routing (flow/checks.mk,
# scripts/check_clock_tree.tcl) lists the register and macro clock pins
# over sign-off's 60 ps in clock_slew_typ_route.txt. The tree stage sizes
# each leaf for its load, but a larger cell does little for pins at the
# far end of a long leaf wire: in run rev4-5 the eight far flops of
# u_encoder0.u_difference_gate.u_icg_copy_12 still read 64.4 ps on the
# global routes after that gate went from ICGx5 to ICGx8DC. So the listed
# pins of each leaf move to a leaf of their own, below. A macro pin in the
# list, or a pin whose driver is not a clock gate or buffer, stops the
# stage.
set clock_list [file dirname $::env(REPAIR_INPUT_ODB)]/clock_slew_typ_route.txt
if {![file exists $clock_list]} {
    error "hold: no clock check list $clock_list from the route stage"
}
set clock_moves [dict create]
foreach line [read_list $clock_list] {
    lassign $line pin_name slew
    set slash [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "hold: no instance for the clock pin $pin_name"
    }
    if {[[$inst getMaster] isBlock]} {
        error "hold: macro clock pin $pin_name is over the slew limit"
    }
    set iterm [$inst findITerm [string range $pin_name [expr {$slash + 1}] end]]
    set leaf NULL
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set leaf [$driver getInst]
        }
    }
    if {$leaf eq "NULL" || ![regexp {^(ICG|BUF)} [[$leaf getMaster] getName]]} {
        error "hold: the clock pin $pin_name is not driven by a clock gate or buffer"
    }
    dict lappend clock_moves [$leaf getName] $iterm
}
puts "hold: [llength [read_list $clock_list]] clock pins over the limit on [dict size $clock_moves] leaves"

if {[llength $plan] == 0 && [dict size $slew_nets] == 0 && [llength $sizes] == 0 && [llength $skews] == 0 && [dict size $clock_moves] == 0} {
    file copy -force $::env(REPAIR_INPUT_ODB) $::env(REPAIR_OUTPUT_ODB)
    exit
}

# HOLD BUFFERS

# A buffer in front of a cell's pin stands beside the cell. One in front of
# a macro's input stands at the pin's driver and drives the long net into
# the macro's pin channel, so that no new cell crowds the channel.
set new_cells {}
set nets {}
set index 0
foreach step $plan {
    lassign $step name count
    set pin [pin_named $name]
    set iterm [sta::sta_to_db_pin $pin]
    set inst [$iterm getInst]
    lappend nets [$iterm getNet]
    if {[[$inst getMaster] isBlock]} {
        lassign [driver_place [$iterm getNet]] x y
    } else {
        lassign [$inst getLocation] x y
        set x [expr {double($x) / $units}]
        set y [expr {double($y) / $units}]
    }
    for {set buffer 0} {$buffer < $count} {incr buffer} {
        set buffer_name holdroute_${index}_
        insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
            -buffer_name $buffer_name -net_name ${buffer_name}net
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
puts "hold: [llength $new_cells] hold buffers on [llength $plan] endpoints"

# SLEW BUFFERS

# A net with few loads gets one buffer at its driver that takes all of
# them, so that the driver sees a short wire and the buffer drives the long
# one. A net with more loads has them split at the median of the longer
# side of their box into groups of at most slew_group loads within
# slew_span um (half perimeter), each with a buffer at its middle.
set slew_group 16
set slew_span 40.0
proc split_loads {loads size span} {
    set xs [lmap load $loads {lindex $load 2}]
    set ys [lmap load $loads {lindex $load 3}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $loads] <= $size && $width + $height <= $span || [llength $loads] == 1} {
        return [list $loads]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 2 : 3}] $loads]
    set half [expr {[llength $sorted] / 2}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $size $span] [split_loads [lrange $sorted $half end] $size $span]
}

set slew_buffers 0
dict for {net_name pin_name} $slew_nets {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        error "hold: net $net_name is gone"
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [$iterm getAvgXY] found x y
            if {!$found} {
                lassign [[$iterm getInst] getLocation] x y
            }
            set name [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            set pin [pin_named $name]
            if {[llength $pin] != 1} {
                error "hold: no pin $name"
            }
            lappend loads [list $pin $iterm \
                [expr {double($x) / $units}] [expr {double($y) / $units}]]
        }
    }
    if {[llength $loads] == 0} {
        puts "hold: net $net_name ($pin_name) has no cell load, left"
        continue
    }
    if {[llength $loads] <= 4} {
        set groups [list $loads]
        set places [list [driver_place $net]]
    } else {
        set groups [split_loads $loads $slew_group $slew_span]
        set places {}
        foreach group $groups {
            set x 0.0
            set y 0.0
            foreach load $group {
                set x [expr {$x + [lindex $load 2]}]
                set y [expr {$y + [lindex $load 3]}]
            }
            lappend places [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
        }
    }
    foreach group $groups place $places {
        set buffer_name slewroute_${slew_buffers}_
        insert_buffer -buffer_cell $slew_cell -load_pins [lmap load $group {lindex $load 0}] -location $place \
            -buffer_name $buffer_name -net_name ${buffer_name}net
        set cell NULL
        foreach driver [[[lindex $group 0 1] getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set cell [$driver getInst]
            }
        }
        if {$cell eq "NULL" || ![string match ${buffer_name}* [$cell getName]]} {
            error "hold: $buffer_name was not made"
        }
        lappend new_cells $cell
        incr slew_buffers
    }
    puts "hold: net $net_name ($pin_name), [llength $loads] loads, [llength $groups] buffers"
    lappend nets $net
}
puts "hold: $slew_buffers slew buffers"
foreach cell $new_cells {
    foreach net [signal_nets $cell] {
        if {$net ni $nets} {
            lappend nets $net
        }
    }
}

# CLOCK DELAYS

# One buffer between the leaf and the flop's clock pin, beside the flop.
set index 0
foreach line $skews {
    set name [lindex $line 0]
    set pin [pin_named $name/CLK]
    if {[llength $pin] != 1} {
        error "hold: no clock pin on $name"
    }
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    set buffer_name skewroute_${index}_
    insert_buffer -buffer_cell $skew_cell -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}net
    set cell NULL
    foreach driver [[$iterm getNet] getITerms] {
        if {[$driver isOutputSignal]} {
            set cell [$driver getInst]
        }
    }
    if {$cell eq "NULL" || ![string match ${buffer_name}* [$cell getName]]} {
        error "hold: $buffer_name was not made"
    }
    [$iterm getNet] setSigType CLOCK
    lappend new_cells $cell
    lappend nets [$iterm getNet]
    incr index
}

# LARGER DRIVES

# A cell on a path that the swaps left short of setup takes the larger
# drive that the repair stage listed, and is placed again with the buffers.
foreach line $sizes {
    lassign $line name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL" || ![$inst swapMaster $master]} {
        error "hold: could not give $name the master $master_name"
    }
    lappend new_cells $inst
}

# CLOCK LEAVES

# Each leaf with listed pins gets a copy of its cell, on the same clock
# input and, for a clock gate, the same enable and test enable, at the
# centre of the listed pins, which move to it. The whole route lays the
# new leaf.
set clock_copies 0
dict for {leaf_name iterms} $clock_moves {
    set leaf [$block findInst $leaf_name]
    set master [$leaf getMaster]
    set name ${leaf_name}_route_$clock_copies
    set copy [odb::dbInst_create $block $master $name]
    if {$copy eq "NULL"} {
        error "hold: cannot create $name"
    }
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    if {[string match ICG* [$master getName]]} {
        foreach pin {CLK ENA SE} {
            [$copy findITerm $pin] connect [[$leaf findITerm $pin] getNet]
        }
        [$copy findITerm GCLK] connect $net
        lappend nets [[$leaf findITerm GCLK] getNet] [[$leaf findITerm CLK] getNet] [[$leaf findITerm ENA] getNet]
    } else {
        [$copy findITerm A] connect [[$leaf findITerm A] getNet]
        [$copy findITerm Y] connect $net
        lappend nets [[$leaf findITerm Y] getNet] [[$leaf findITerm A] getNet]
    }
    # A pin that a clock delay above has put behind a buffer stays there.
    set iterms [lmap iterm $iterms {
        set driver_inst NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal]} {
                set driver_inst [$driver getInst]
            }
        }
        if {$driver_inst ne $leaf} continue
        set iterm
    }]
    if {[llength $iterms] == 0} {
        odb::dbInst_destroy $copy
        odb::dbNet_destroy $net
        continue
    }
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / $units}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / $units}]
        $iterm disconnect
        $iterm connect $net
    }
    set x [expr {$x / [llength $iterms]}]
    set y [expr {$y / [llength $iterms]}]
    $copy setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $copy setPlacementStatus PLACED
    lappend nets $net
    lappend new_cells $copy
    puts [format "hold: %s takes %d clock pins of %s at (%.1f, %.1f) um" $name [llength $iterms] $leaf_name $x $y]
    incr clock_copies
}

# PLACEMENT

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

# ROUTE

# By default every net is routed again from new guides. Routing only the
# buffers' nets and their neighbours' among the wires of the others left
# 347 and then 103 violations on the release-1.0 layout (M5 straps every
# 5.4 um), while a whole route of the same layout was clean. Nets of the
# cells that abut a new buffer in its row are routed again with a partial
# route, since a new pin beside theirs can take their access points
# (DRT-1231).
if {$::env(REPAIR_ROUTE_ALL)} {
    set nets [routed_nets]
    puts "hold: every net routed again, [llength $nets] nets"
} else {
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
}

# A route that leaves violations drops the buffers: the input database is
# written unchanged, so that the flow goes on and sign-off reports the
# endpoints as they were.
set violations [route_with_retry $nets hold]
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
    puts $file "hold $step"
}
dict for {net_name pin_name} $slew_nets {
    puts $file "slew $net_name $pin_name"
}
foreach line $sizes {
    puts $file "size $line"
}
foreach line $skews {
    puts $file "skew $line"
}
close $file

filler_placement -prefix HOLD_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(REPAIR_OUTPUT_ODB)
