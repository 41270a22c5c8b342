source $::env(SCRIPTS_DIR)/util.tcl

# SCRATCH LAYOUT

# Every net but the ones to route is special wiring here, so the routers
# take its shapes as fixed and route those nets alone. After the first
# attempt, only the nets that broke a rule are routed again, and the others
# keep the wires of the attempt before.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(MECO_CUT_DEF)
set block [ord::get_db_block]

set route_names [dict create]
set file [open $::env(MECO_NETS)]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "route"} {
        dict set route_names [string map {\\ {}} [lindex [split $line " "] 1]] 1
    }
}
close $file

# Held nets become special, with each shape of their wires as a special
# box, so that the routers keep them as they are. The conversion is made
# here rather than in the DEF, where the detailed router crashed on
# special nets that the DEF reader had made.
set nets {}
set held 0
set shapes 0
foreach net [$block getNets] {
    if {[dict exists $route_names [string map {\\ {}} [$net getName]]]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend nets $net
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
set file [open $::env(MECO_PATCHES)]
set patches 0
while {[gets $file line] >= 0} {
    lassign [split $line " "] name layer x1 y1 x2 y2
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL" || ![$net isSpecial] || [llength [$net getSWires]] == 0} {
        error "meco route: no held wire for the patch of $name"
    }
    odb::dbSBox_create [lindex [$net getSWires] 0] [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 NONE
    incr patches
}
close $file
puts "meco route: $held nets held with $shapes shapes and $patches patches, [llength $nets] nets to route"

# Places where an earlier attempt left a violation against a held wire,
# which the detailed router does not see (corner spacing to special
# wiring): the new wires keep out of them.
set keep_outs 0
if {[info exists ::env(MECO_KEEP_OUTS)] && [file exists $::env(MECO_KEEP_OUTS)]} {
    set file [open $::env(MECO_KEEP_OUTS)]
    while {[gets $file line] >= 0} {
        lassign [split $line " "] layer x1 y1 x2 y2
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
        incr keep_outs
    }
    close $file
}
puts "meco route: $keep_outs keep-outs from earlier attempts"
if {[llength $nets] != [dict size $route_names]} {
    error "meco route: [dict size $route_names] nets listed, [llength $nets] found"
}

# ROUTE

source $::env(FASTROUTE_TCL)
global_route -allow_congestion -verbose
foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        error "meco route: [$net getName] has no route guide"
    }
}

set arguments [list -output_drc $::env(REPORTS_DIR)/meco_route_drc.rpt -verbose 1]
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
utl::teeStringBegin
detailed_route {*}$arguments
set text [utl::teeStringEnd]
set violations -1
foreach {all number} [regexp -all -inline {Number of violations = (\d+)} $text] {
    set violations $number
}
# A violation that the router leaves is not a stop here. The check of the
# layout read back (finish.tcl) finds it with the others and routes its nets
# again (release-2.0: a short on M2 between the moved revision D net and a
# held wire over its TIEHI pin).
if {$violations < 0} {
    error "meco route: no violation count in the detailed router's output"
}
puts "meco route: $violations violations after detailed routing (see meco_route_drc.rpt)"

# Lengths of the new wires
set dbu [$block getDbUnitsPerMicron]
set total 0
foreach net $nets {
    set length 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {![$shape isVia]} {
                    incr length [expr {max([$shape getDX], [$shape getDY])}]
                }
            }
        }
    }
    set total [expr {$total + $length}]
    puts [format "meco route: %-40s %7.1f um" [$net getName] [expr {$length / double($dbu)}]]
}
puts [format "meco route: %d nets, %.1f um of wire" [llength $nets] [expr {$total / double($dbu)}]]
write_def $::env(MECO_ROUTED_DEF)
