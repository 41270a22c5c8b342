set failures {}

proc fail {message} {
    global failures
    puts "FAIL: $message"
    lappend failures $message
}

proc limit {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# LIMITS

# Picoseconds. The environment can tighten them, which is how the check is
# shown to fail.
set insertion_limit [limit CLOCK_INSERTION_LIMIT 350]
set divided_limit [limit CLOCK_DIVIDED_LIMIT 420]
set skew_limit [limit CLOCK_SKEW_LIMIT 80]
# No slew limit by default: the SDC sets none on clock paths, and sign-off
# judges clock pin slew at the typical corner. A limit given here fails the
# pins above it.
set slew_limit [limit CLOCK_SLEW_LIMIT none]
# The kinds of tree pin that the slew limit applies to (see tree_kind):
# every kind by default. Sign-off's clock check judges the clock pins of
# registers and macros, so the flow's stage check gives "sink macro_pin".
set slew_kinds [limit CLOCK_SLEW_KINDS {buffer gate macro_gate macro_pin sink}]

# DESIGN AT ONE CORNER

# One corner only, as sign-off times it. A generated clock's latency mixes
# the corners when several are loaded. CLOCK_CORNER is slow (the default)
# or typ, the corner at which sign-off judges clock pin slew; the flow's
# stage checks run it at typ with CLOCK_SLEW_LIMIT set (flow/checks.mk).
# The insertion and skew limits are the slow corner's.
set clock_corner [limit CLOCK_CORNER slow]
switch -- $clock_corner {
    slow {set libs $::env(SLOW_LIB_FILES)}
    typ {set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
    default {error "CLOCK_CORNER is slow or typ, not $clock_corner"}
}
puts "clock tree check at the $clock_corner corner"
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
foreach lib $libs {
    read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}

# PARASITICS

# A routed database is extracted. Before routing, wires are estimated with
# the flow's own values.
source $::env(LAYER_PARASITICS_FILE)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    # The sign-off run's own slow-corner extraction, when it exists.
    if {![file exists $::env(CLOCK_SPEF)]} {
        error "no parasitics file $::env(CLOCK_SPEF)"
    }
    read_spef $::env(CLOCK_SPEF)
    puts "parasitics: $::env(CLOCK_SPEF)"
} elseif {$routed} {
    source $::env(PTU_FLOW_DIR)/extraction.tcl
    extract_routed_parasitics
    puts "parasitics: extracted from the routed layout"
} elseif {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "grt"} {
    estimate_parasitics -global_routing
    puts "parasitics: estimated from global routing"
} else {
    estimate_parasitics -placement
    puts "parasitics: estimated from placement"
}

# SINKS BY DOMAIN

# The clock network is walked down from the clk pin through buffers,
# inverters and clock gates. Past the divider's gate every sink is on
# axi_clk. Any other cell that a clock net reaches is a sink.
set divider_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_clock_divider*]
if {[llength $divider_gate] != 1} {
    error "expected one clock gate in u_clock_divider, found [llength $divider_gate]"
}
set divider_name [get_full_name $divider_gate]

set clock_port [$block findBTerm clk]
if {$clock_port eq "NULL" || [$clock_port getNet] eq "NULL"} {
    error "no clk port or clk net"
}
# Every input pin that the walk reaches, with its kind, for the slew check.
proc tree_kind {inst master} {
    if {[[$inst getMaster] isBlock]} {
        return macro_pin
    }
    if {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
        foreach iterm [$output getITerms] {
            if {![$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
                return macro_gate
            }
        }
        return gate
    }
    if {[regexp {^(BUF|INV|CKINV)} $master]} {
        return buffer
    }
    return sink
}

set tree_pins {}
set sinks(clk) {}
set sinks(axi_clk) {}
set pending [list [list [$clock_port getNet] clk]]
set visited {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net domain
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        set next_domain $domain
        lappend tree_pins [list [$inst getName]/$pin [tree_kind $inst $master]]
        if {[regexp {^(BUF|INV|CKINV)} $master] && $pin eq "A"} {
            set next [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master] && $pin eq "CLK"} {
            set next [[$inst findITerm GCLK] getNet]
            if {[$inst getName] eq $divider_name} {
                if {$domain ne "clk"} {
                    fail "the divider's gate is reached from $domain"
                }
                set next_domain axi_clk
            }
        } else {
            lappend sinks($domain) "[$inst getName]/$pin"
            continue
        }
        if {$next ne "NULL"} {
            lappend pending [list $next $next_domain]
        }
    }
}

# ARRIVALS

# The latest rising arrival at each sink, with the late derate of the SDC.
# Skew is the spread of those arrivals within a domain.
sta::find_timing_cmd 1
foreach domain {clk axi_clk} {
    set count [llength $sinks($domain)]
    if {$count == 0} {
        fail "no sinks found on $domain"
        continue
    }
    set latest -1e9
    set earliest 1e9
    set latest_sink ""
    set earliest_sink ""
    foreach name $sinks($domain) {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            fail "sink $name is not known to the timer"
            continue
        }
        set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
        if {$path eq "NULL" || $path eq ""} {
            fail "sink $name has no clock arrival"
            continue
        }
        set arrival [sta::time_sta_ui [$path arrival]]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_sink $name
        }
        if {$arrival < $earliest} {
            set earliest $arrival
            set earliest_sink $name
        }
    }
    if {$latest_sink eq ""} continue
    set skew [expr {$latest - $earliest}]
    set insertion_bound [expr {$domain eq "clk" ? $insertion_limit : $divided_limit}]
    puts [format "%-8s sinks %6d  insertion %6.1f ps (limit %s)  skew %6.1f ps (limit %s)" \
        $domain $count $latest $insertion_bound $skew $skew_limit]
    puts "         latest at $latest_sink"
    puts [format "         earliest %6.1f ps at %s" $earliest $earliest_sink]
    if {$latest > $insertion_bound} {
        fail [format "%s insertion %.1f ps is over %s ps" $domain $latest $insertion_bound]
    }
    if {$skew > $skew_limit} {
        fail [format "%s skew %.1f ps is over %s ps" $domain $skew $skew_limit]
    }
}

# SLEW

# Rising and falling slew at every pin of the tree at this corner: the
# inputs of buffers and gates, the macro clock pins and every sink's clock
# pin. The macro gates and their macro pins are listed one by one.
set worst [dict create]
set over 0
set over_pins {}
foreach entry $tree_pins {
    lassign $entry name kind
    set pin [get_pins $name]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    if {![string is double -strict $rise] || ![string is double -strict $fall]} {
        fail "no slew read at $name"
        continue
    }
    set slew [expr {1000.0 * max($rise, $fall) / [sta::time_sta_ui 1e-9]}]
    if {![dict exists $worst $kind] || $slew > [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slew $name]
    }
    if {$kind in {macro_gate macro_pin}} {
        puts [format "clock slew %-10s %6.1f ps at %s" $kind $slew $name]
    }
    if {$slew_limit ne "none" && $slew > $slew_limit && $kind in $slew_kinds} {
        fail [format "clock slew %.1f ps at %s is over %s ps" $slew $name $slew_limit]
        incr over
        lappend over_pins [list $name $slew]
    }
}
# At the typical corner after a flow stage, the pins over the limit are
# also written to the stage's results, one line a pin (its name as the
# database gives it, and its slew): the repair stage's hold_eco.tcl gives
# the register pins in the list after routing a leaf of their own.
if {$clock_corner eq "typ" && [info exists ::env(FLOW_STAGE)] && [info exists ::env(RESULTS_DIR)]} {
    set list_file [open $::env(RESULTS_DIR)/clock_slew_typ_$::env(FLOW_STAGE).txt w]
    foreach entry $over_pins {
        puts $list_file $entry
    }
    close $list_file
}
puts [format "clock slew: %d of %d pins of the tree over the limit (%s corner, limit %s on %s)" $over [llength $tree_pins] $clock_corner $slew_limit [join $slew_kinds ", "]]
foreach kind {buffer gate macro_gate macro_pin sink} {
    if {![dict exists $worst $kind]} {
        fail "no $kind pins found on the clock tree"
        continue
    }
    lassign [dict get $worst $kind] slew name
    puts [format "clock slew worst %-10s %6.1f ps at %s (%s corner, limit %s)" $kind $slew $name $clock_corner [expr {$kind in $slew_kinds ? $slew_limit : "none"}]]
}

if {[llength $failures]} {
    error "clock tree: [llength $failures] check(s) failed"
}
puts "clock tree: within limits"
