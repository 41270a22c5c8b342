set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

# PORTS OF THE DATABASE

# Written by the abstract check from the database.
set ports {}
set stream [open $views/work/ports.txt]
foreach line [split [string trim [read $stream]] \n] {
    lassign $line name value
    if {$name eq "instances"} {
        set instances $value
    } else {
        dict set ports $name $value
    }
}
close $stream

# NETLIST

# The slow corner alone, as in every session that writes a view.
suppress_message STA 1212
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
foreach library [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
    read_liberty $library
}
read_verilog $views/ptu.v
link_design ptu

set block [ord::get_db_block]
set netlist_ports {}
foreach bterm [$block getBTerms] {
    dict set netlist_ports [$bterm getName] [string tolower [$bterm getIoType]]
}
dict for {name direction} $ports {
    if {![dict exists $netlist_ports $name]} {
        fail "ptu.v lacks the port $name"
    } elseif {[dict get $netlist_ports $name] ne $direction} {
        fail "ptu.v port $name is [dict get $netlist_ports $name], not $direction"
    }
}
foreach name [dict keys $netlist_ports] {
    if {![dict exists $ports $name]} {
        fail "ptu.v has a port $name that the database lacks"
    }
}
set count [llength [$block getInsts]]
if {$count != $instances} {
    fail "ptu.v has $count instances, the database $instances without filler, decap and tap"
}
set unmodelled 0
foreach inst [get_cells *] {
    if {[get_property $inst liberty_cell] eq ""} {
        incr unmodelled
    }
}
if {$unmodelled} {
    fail "$unmodelled instances of ptu.v have no Liberty cell"
}
puts "ptu.v: [dict size $netlist_ports] ports, $count instances"

# PARASITICS

# Each corner's SPEF must annotate every net that has a load. A driver whose
# net has no load (an unread input, a buffer left without fanout) has no
# wire to extract and is listed only. The SPEF check runs in the functional
# session.
proc has_load {name} {
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects $pin]}]
    if {$net eq "" || $net eq "NULL"} {
        return 0
    }
    foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] eq "input"} {
            return 1
        }
    }
    foreach port [get_ports -quiet [get_full_name $net]] {
        if {[get_property $port direction] eq "output"} {
            return 1
        }
    }
    return 0
}

set corners [expr {$mode eq "func" ? "slow typical fast" : ""}]
foreach corner $corners {
    read_spef $views/ptu_$corner.spef
    set report_file $views/work/annotation_$corner.txt
    sta::redirect_file_begin $report_file
    report_parasitic_annotation -report_unannotated
    sta::redirect_file_end
    set stream [open $report_file]
    set report [read $stream]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
        fail "ptu_$corner.spef: no annotation report"
        continue
    }
    regexp {Found (\d+) partially unannotated drivers} $report -> partial
    set loaded {}
    set unloaded {}
    foreach line [split $report \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[has_load $name]} {
            lappend loaded $name
        } else {
            lappend unloaded $name
        }
    }
    if {[llength $loaded] || $partial} {
        fail "ptu_$corner.spef leaves [llength $loaded] loaded drivers unannotated and $partial partly annotated, first [lrange $loaded 0 4]"
    } else {
        puts "ptu_$corner.spef: every loaded net annotated, [llength $unloaded] drivers without load: [lrange $unloaded 0 5]"
    }
}

# CONSTRAINTS

# Timed at the slow corner, so that the slack printed below can be held
# against sign-off's.
read_spef $views/ptu_slow.spef

# A warning while the SDC is read (a name that matches nothing) fails.
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn {id message} {
    ::sta::sta_warn_plain $id $message
    error "STA-$id: $message"
}
if {[catch {read_sdc $views/ptu_$mode.sdc} message]} {
    fail "ptu_$mode.sdc does not read back: $message"
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
if {![llength [all_clocks]]} {
    fail "ptu_$mode.sdc defines no clock"
}

# The conditional CLK to GCLK arcs of the ASAP7 clock gate carry only the
# fall. Held at 1 in shift, test_mode makes their condition true on the
# divider gate, and OpenSTA then disables the unconditional arc that alone
# carries the rise, so axi_clk loses its source latency and every crossing
# into clk shows a 200 ps hold miss that sign-off does not see. The case
# value is taken off again here and the gate's enable checks, which it
# would have cut, are cut directly.
if {$mode eq "shift"} {
    set divider_gate [get_cells -filter "ref_name =~ ICG*" *u_clock_divider*]
    unset_case_analysis [get_ports test_mode]
    set_disable_timing -from CLK -to ENA $divider_gate
    set_disable_timing -from CLK -to SE $divider_gate
}

# A generated clock whose rise has no source latency has lost its path from
# the master clock.
foreach clock [all_clocks] {
    if {![get_property $clock is_generated]} continue
    set latency [sta::redirect_string_begin; report_clock_latency -clock $clock; sta::redirect_string_end]
    if {![regexp {rise -> rise\s+min\s+max\s+(\S+)\s+(\S+) source latency} $latency -> early late]} {
        fail "[get_name $clock]: no source latency in report_clock_latency"
    } elseif {$early == 0 || $late == 0} {
        fail "[get_name $clock]: rise has no source latency from its master clock"
    }
}
puts "ptu_$mode.sdc: clocks [lsort [lmap clock [all_clocks] {get_name $clock}]], worst setup slack [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps at the slow corner"

# RESULT

if {[llength $failures]} {
    puts "views check ($mode): [llength $failures] failures"
    exit 1
}
puts "views check ($mode): netlist, SPEF and SDC pass"
