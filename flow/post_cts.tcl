set block [ord::get_db_block]

# SRAM CLOCK PINS

# Each macro gets a buffer of its own at its clock pin, a twin of the
# nearest leaf buffer of the ungated clk tree, driven from the same net as
# that leaf. The macro is then clocked with the registers of that leaf. A
# leaf drives flops, and one behind a clock gate or the divider is never
# used. Hung on the leaf net itself, far macros came 500 ps late.
proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc root_net_of {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [$net getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
        if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
            lappend leaves [list $inst [root_net_of $net] {*}[pin_centre $output]]
            break
        }
    }
}

set macro_index 0
foreach entry $::sram_clock_pins {
    lassign $entry name root
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    lassign [pin_centre $pin] x y
    set best ""
    set best_distance 1e12
    foreach leaf $leaves {
        lassign $leaf leaf_inst leaf_root leaf_x leaf_y
        if {$leaf_root ne $root} continue
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no leaf of the $root tree for macro $name"
    }

    set buffer [odb::dbInst_create $block [$best getMaster] clkbuf_macro_$macro_index]
    set net [odb::dbNet_create $block clknet_macro_$macro_index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$best findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation [expr {$x - 2000}] $y
    $buffer setPlacementStatus PLACED
    puts [format "clock tree: %s on a twin of %s, %.1f um away" $name [$best getName] [ord::dbu_to_microns $best_distance]]
    incr macro_index
}
detailed_placement

# CONSTRAINTS WITH THE TREE

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again here. SDC_FILE is no longer
# set at this stage, and the committed files are read by their own names.
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}

# TIMING REPAIR

# Setup and hold are repaired at both corners, with the hold margin set in
# config.mk. Setup repair works on the worst 5% of the failing endpoints
# only. The tree leaves about 8,000 endpoints short by its skew, and a
# full repair had moved the worst slack by 15 ps after five minutes.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -repair_tns 5
repair_timing_helper -hold
detailed_placement
global_connect
