source $::env(PTU_ROOT)/meco/keep_outs.tcl

# The layout is read back from the spliced DEF, which holds every cell and
# wire of the start database with the changed nets' new wires.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(MECO_FINAL_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHECK AROUND THE NEW WIRES

# The route session sees the held wires as special wiring, and the router
# does not hold its wires to every rule against those. The rules are
# checked here on the layout as it will be, in a box around each rerouted
# net. A violation that involves a rerouted net becomes a keep-out for the
# next attempt, and no database is written.
set routed [dict create]
set touch_insts {}
set touch_nets {}
set file [open $::env(MECO_NETS)]
while {[gets $file line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "route"} {
        dict set routed [string map {\\ {}} [lindex $fields 1]] 1
    } elseif {[lrange $fields 0 1] eq "touch inst"} {
        lappend touch_insts [lindex $fields 2]
    } elseif {[lrange $fields 0 1] eq "touch net"} {
        lappend touch_nets [lindex $fields 2]
    }
}
close $file

# Held nets that an earlier attempt took into the route (see below) are
# checked as rerouted nets too.
set added [dict create]
if {[file exists $::env(MECO_ADDED_NETS)]} {
    set file [open $::env(MECO_ADDED_NETS)]
    while {[gets $file line] >= 0} {
        set name [string map {\\ {}} [lindex [split $line " "] 1]]
        dict set routed $name 1
        dict set added $name 1
    }
    close $file
}

# Pin boxes of the rerouted nets, in microns. A keep-out over one of them
# would stop the router reaching that pin.
set pin_boxes {}
foreach net [$block getNets] {
    if {![dict exists $routed [string map {\\ {}} [$net getName]]]} continue
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}

# Keep-outs of earlier attempts, in microns. A violation that comes back
# inside one shows that the router could not keep out of it.
# Such a keep-out is dropped, since its held net now joins the route.
set old_keep_outs {}
if {[file exists $::env(MECO_KEEP_OUTS)]} {
    set file [open $::env(MECO_KEEP_OUTS)]
    while {[gets $file line] >= 0} {
        if {[string trim $line] ne ""} {
            lappend old_keep_outs $line
        }
    }
    close $file
}
set dropped [dict create]

set margin [expr {$dbu}]
set failed [dict create]
set markers 0
set keep_outs {}
set checked 0
foreach net [$block getNets] {
    set name [string map {\\ {}} [$net getName]]
    if {![dict exists $routed $name] || [$net getWire] eq "NULL"} continue
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set region {}
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$region eq {}} {
                set region $corners
            }
            lassign $region x1 y1 x2 y2
            set region [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
                [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
        }
    }
    lassign $region x1 y1 x2 y2
    set region [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    set report $::env(REPORTS_DIR)/meco_check_[incr checked].rpt
    drt::check_drc -box $region -output_file $report -marker_name meco_check_$checked
    set text [read [set handle [open $report]]]
    close $handle
    foreach {all sources x1 y1 x2 y2 layer} [regexp -all -inline \
            {srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
        set mine 0
        foreach source $sources {
            if {[string match net:* $source] && [dict exists $routed [string map {\\ {}} [string range $source 4 end]]]} {
                set mine 1
            }
        }
        if {!$mine} continue
        foreach source $sources {
            if {[string match net:* $source] && [dict exists $routed [string map {\\ {}} [string range $source 4 end]]]} {
                dict set failed [string range $source 4 end] 1
            }
        }
        incr markers
        puts "meco check: $layer ($x1 $y1) ($x2 $y2) $sources"

        # A violation against special or non-signal wiring has no partners,
        # so it always becomes a keep-out.
        set partners {}
        foreach source $sources {
            if {![string match net:* $source]} continue
            set name [string range $source 4 end]
            if {[dict exists $routed [string map {\\ {}} $name]]} continue
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            }
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
                set partners {}
                break
            }
            lappend partners $name
        }
        resolve_marker $layer [list $x1 $y1 $x2 $y2] $partners
    }
}
puts "meco check: $checked nets checked, $markers violations that involve them"
if {$markers} {
    write_keep_outs $::env(MECO_KEEP_OUTS)
    set out [open $::env(MECO_ADDED_NETS) w]
    foreach name [dict keys $added] {
        puts $out "route $name"
    }
    close $out
    set out [open $::env(MECO_FAILED_NETS) w]
    foreach name [dict keys $failed] {
        puts $out "route $name"
    }
    close $out
    exit 3
}
# DONT_TOUCH AS IN THE START DATABASE

foreach name $touch_insts {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
        error "meco finish: no cell $name to mark dont_touch"
    }
    $inst setDoNotTouch 1
}
foreach name $touch_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
        error "meco finish: no net $name to mark dont_touch"
    }
    $net setDoNotTouch 1
}
puts "meco finish: [llength $touch_insts] cells and [llength $touch_nets] nets marked dont_touch as in the start database"
write_db $::env(MECO_FILL_ODB)
