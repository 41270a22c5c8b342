# MACRO CLOCK PINS AND GATE ENABLES

# One corner a session, as sign-off times it. Every macro clock pin must be
# driven by a clock gate of its own, and every such gate's enable must have
# a timed setup and hold path with no negative slack.
set corner $::env(MACRO_CORNER)
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
if {$corner eq "slow"} {
    set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "macro clocks: unknown corner $corner"
}
foreach lib $libs {
    read_liberty $lib
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}

# PARASITICS

source $::env(LAYER_PARASITICS_FILE)
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    if {![file exists $::env(MACRO_SPEF)]} {
        error "macro clocks: no parasitics file $::env(MACRO_SPEF)"
    }
    read_spef $::env(MACRO_SPEF)
    set basis $::env(MACRO_SPEF)
} elseif {$routed} {
    source $::env(PTU_FLOW_DIR)/extraction.tcl
    extract_routed_parasitics
    set basis "extracted from the routed layout"
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}
puts "macro clocks: $corner corner, parasitics $basis"

# REFERENCE

# Arrivals of an earlier layout, in the table that MACRO_WRITE gives.
set reference [dict create]
if {[info exists ::env(MACRO_REFERENCE)] && $::env(MACRO_REFERENCE) ne ""} {
    set file [open $::env(MACRO_REFERENCE)]
    while {[gets $file line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} continue
        lassign $line table_corner macro late early
        if {$table_corner eq $corner} {
            dict set reference $macro [list $late $early]
        }
    }
    close $file
    if {[dict size $reference] == 0} {
        error "macro clocks: $::env(MACRO_REFERENCE) has no $corner rows"
    }
}

proc arrival {pin_name kind} {
    set pin [sta::find_pin $pin_name]
    if {$pin eq "NULL" || $pin eq ""} {
        return nan
    }
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $kind]
    if {$path eq "NULL" || $path eq ""} {
        return nan
    }
    format %.1f [sta::time_sta_ui [$path arrival]]
}

proc slack_to {pin kind} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay $kind]
    if {[llength $paths] == 0} {
        return nan
    }
    format %.1f [get_property [lindex $paths 0] slack]
}

# MACROS

# MACRO_GATED=0 reads a layout from before the macro clock gates, whose
# arrivals serve as the reference.
set gated [expr {[info exists ::env(MACRO_GATED)] ? $::env(MACRO_GATED) : 1}]
sta::find_timing_cmd 1
set failures 0
set macros 0
set rows {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![[$inst getMaster] isBlock]} continue
    incr macros
    set name [$inst getName]
    set clock_net [[$inst findITerm clk] getNet]
    set driver ""
    set loads 0
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    set late [arrival $name/clk max]
    set early [arrival $name/clk min]
    lappend rows [list $corner $name $late $early]
    if {$driver eq ""} {
        puts "FAIL: $name/clk has no driver"
        incr failures
        continue
    }
    if {!$gated} {
        puts [format "macro %-32s %-20s arrival late %6.1f early %6.1f ps" $name [[$driver getMaster] getName] $late $early]
        continue
    }
    if {![string match ICG* [[$driver getMaster] getName]]} {
        puts "FAIL: $name/clk is not driven by a clock gate"
        incr failures
        continue
    }
    if {$loads != 1} {
        puts "FAIL: gate [$driver getName] drives $loads pins, not one macro clock pin"
        incr failures
    }
    set gate [$driver getName]
    set setup [slack_to $gate/ENA max]
    set hold [slack_to $gate/ENA min]
    set compare ""
    if {[dict exists $reference $name]} {
        lassign [dict get $reference $name] reference_late reference_early
        set compare [format "  before %6.1f / %6.1f  change %+5.1f / %+5.1f" $reference_late $reference_early \
            [expr {$late - $reference_late}] [expr {$early - $reference_early}]]
    } elseif {[dict size $reference]} {
        puts "FAIL: $name has no row in $::env(MACRO_REFERENCE)"
        incr failures
    }
    puts [format "macro %-32s %-20s arrival late %6.1f early %6.1f ps%s" $name [[$driver getMaster] getName] $late $early $compare]
    puts [format "gate  %-48s enable setup %6s ps hold %6s ps" $gate $setup $hold]
    foreach figure [list $late $early $setup $hold] {
        if {$figure eq "nan"} {
            puts "FAIL: $name or its gate has an untimed arrival or enable"
            incr failures
            break
        }
    }
    if {($setup ne "nan" && $setup < 0) || ($hold ne "nan" && $hold < 0)} {
        puts "FAIL: gate $gate enable misses at the $corner corner ($setup ps setup, $hold ps hold)"
        incr failures
    }
}
set expected [expr {[info exists ::env(MACRO_COUNT)] ? $::env(MACRO_COUNT) : 20}]
if {$macros != $expected} {
    puts "FAIL: found $macros macros, expected $expected"
    incr failures
}

# TABLE

if {[info exists ::env(MACRO_WRITE)] && $::env(MACRO_WRITE) ne ""} {
    set file [open $::env(MACRO_WRITE) a]
    foreach row $rows {
        puts $file [join $row " "]
    }
    close $file
}

if {$failures} {
    puts "FAIL: $failures macro clock check(s) failed"
    exit 1
}
if {$gated} {
    puts "pass: $macros macro clock pins, each on a gate of its own, every enable timed at the $corner corner"
} else {
    puts "pass: $macros macro clock pin arrivals read at the $corner corner"
}
