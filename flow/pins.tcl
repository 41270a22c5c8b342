set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Ports in bit order, from glob patterns in the order given.
proc ports_in_order {patterns} {
    set names {}
    foreach pattern $patterns {
        set matched {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend matched [$bterm getName]
            }
        }
        if {![llength $matched]} {
            error "pin pattern $pattern matches no port"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Track positions: M4 runs east-west from y = 0.012 at a 0.048 pitch, M5
# north-south from x = 0.012 at a 0.048 pitch.
proc on_track {value} {
    expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}
}

proc place_west_pins {names edge first pitch} {
    set y $first
    foreach name $names {
        place_pin -pin_name $name -layer M4 -location [list $edge [on_track $y]] \
            -pin_size {0.24 0.024} -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
}

proc place_south_pins {names edge first pitch} {
    set x $first
    foreach name $names {
        place_pin -pin_name $name -layer M5 -location [list [on_track $x] $edge] \
            -pin_size {0.024 0.24} -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}

# WEST EDGE

# Each engine owns a quarter of the core height, the same band as its rule
# macro. Its valid pin is at the south end of the band and data[0] to
# data[111] follow going north, at a whole number of M4 tracks.
set band [expr {($core_top - $core_bottom) / 4.0}]
set west_pitch [expr {0.048 * floor($band / 113 / 0.048)}]
for {set engine 0} {$engine < 4} {incr engine} {
    set names [ports_in_order [list trc${engine}_valid trc${engine}_data*]]
    set span [expr {$west_pitch * ([llength $names] - 1)}]
    set first [expr {$core_bottom + $engine * $band + ($band - $span) / 2.0}]
    place_west_pins $names $die_left $first $west_pitch
}

# SOUTH EDGE

# The clock pin sits at the south-west corner, where the parent's clock
# spine ends. The rest fill the west, middle and east thirds of the edge.
set core_width [expr {$core_right - $core_left}]
place_south_pins [ports_in_order clk] $die_bottom [expr {$core_left + 0.5}] 0

set freeze_group [ports_in_order {freeze freeze_cause* time_sync axi_clk_phase rst_n}]
place_south_pins $freeze_group $die_bottom [expr {$core_left + 4.0}] 1.008

set axi_group [ports_in_order {
    axi_rst_n
    axi_awaddr* axi_awvalid axi_awready
    axi_wdata* axi_wstrb* axi_wvalid axi_wready
    axi_bresp* axi_bvalid axi_bready
    axi_araddr* axi_arvalid axi_arready
    axi_rdata* axi_rresp* axi_rvalid axi_rready
}]
set axi_pitch 0.384
set axi_span [expr {$axi_pitch * ([llength $axi_group] - 1)}]
place_south_pins $axi_group $die_bottom [expr {$core_left + ($core_width - $axi_span) / 2.0}] $axi_pitch

set scan_group [ports_in_order {scan_en test_mode scan_in* scan_out*}]
set scan_pitch 1.008
set scan_span [expr {$scan_pitch * ([llength $scan_group] - 1)}]
place_south_pins $scan_group $die_bottom [expr {$core_right - 4.0 - $scan_span}] $scan_pitch

# Every port must now have a fixed pin. The I/O placer in the placement
# stage leaves fixed pins where they are.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
        error "port [$bterm getName] has no pin"
    }
}
