# REGISTER 0 READ OF THE REVISION BITS

# Setup and hold slack of the read of PTU_ID bits 7:0, from each revision
# flop to its bit of the read data register, at one corner a session. A bit
# without a timed path fails: the read of every bit must be timed in every
# level, whichever tie its flop loads.
set corner $::env(REVISION_CORNER)
read_db $::env(FLOW_ODB)
set block [ord::get_db_block]
if {$corner eq "slow"} {
    set libs $::env(SLOW_LIB_FILES)
} elseif {$corner eq "fast"} {
    set libs $::env(FAST_LIB_FILES)
} else {
    error "revision read: unknown corner $corner"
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
if {[info exists ::env(REVISION_SPEF)] && $::env(REVISION_SPEF) ne ""} {
    if {![file exists $::env(REVISION_SPEF)]} {
        error "revision read: no parasitics file $::env(REVISION_SPEF)"
    }
    read_spef $::env(REVISION_SPEF)
    set basis $::env(REVISION_SPEF)
} else {
    estimate_parasitics -placement
    set basis "placement estimate"
}

# PATHS

set flops {}
set targets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_revision_id\.revision\\?\[(\d)\\?\]} $name -> bit]} {
        dict set flops $bit $name
    } elseif {[regexp {^u_regs\.response_read_data\\?\[(\d+)\\?\]} $name -> bit] && $bit < 8} {
        dict set targets $bit $name
    }
}
set failures 0
if {[dict size $flops] != 8 || [dict size $targets] != 8} {
    puts "FAIL: found [dict size $flops] of 8 revision flops and [dict size $targets] of 8 read data flops"
    incr failures
}
puts "revision read: $corner corner, parasitics from $basis"
for {set bit 0} {$bit < 8} {incr bit} {
    if {![dict exists $flops $bit] || ![dict exists $targets $bit]} continue
    set from [get_pins [dict get $flops $bit]/CLK]
    set to [get_pins [dict get $targets $bit]/D]
    set slacks {}
    foreach kind {max min} {
        set paths [find_timing_paths -from $from -to $to -path_delay $kind]
        if {[llength $paths] == 0} {
            puts "FAIL: bit $bit has no timed $kind path from its revision flop to the read data"
            incr failures
            lappend slacks nan
            continue
        }
        lappend slacks [format %.1f [get_property [lindex $paths 0] slack]]
    }
    lassign $slacks setup hold
    puts "FIGURE revision_read_bit${bit}_${corner} setup $setup ps hold $hold ps"
    if {($setup ne "nan" && $setup < 0) || ($hold ne "nan" && $hold < 0)} {
        puts "FAIL: bit $bit misses at the $corner corner ($setup ps setup, $hold ps hold)"
        incr failures
    }
}
if {$failures} {
    exit 1
}
puts "pass: register 0 read of revision bits 7:0 timed at the $corner corner"
