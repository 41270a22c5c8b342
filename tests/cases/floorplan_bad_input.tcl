read_db $::env(PTU_ODB)
set block [ord::get_db_block]

# FLIPPED MACRO

# Slice 0 of bank 0 mirrored to face west, away from its pin channel.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *bank0_slice0* [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        $inst setLocation {*}$location
        $inst setPlacementStatus FIRM
    }
}

# MOVED PIN

# trc0_valid moved from the south end of engine 0's band to its north end.
set last_box [lindex [[lindex [[$block findBTerm {trc0_data[111]}] getBPins] 0] getBoxes] 0]
set x [ord::dbu_to_microns [[$block getDieArea] xMin]]
set y [expr {[ord::dbu_to_microns [$last_box yMin]] + 0.204}]
place_pin -pin_name trc0_valid -layer M4 -location [list $x $y] -pin_size {0.24 0.024} -force_to_die_boundary -placed_status

write_db $::env(PTU_BAD_ODB)
