read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]

# NETLIST

write_verilog $::env(ECO_LAYOUT_NETLIST)

# CELLS, PLACES AND PORTS

# Names are written as the database holds them, with its escapes, so that
# the patch can name them back exactly.
set out [open $::env(ECO_LAYOUT_PLACES) w]
puts $out "units [$block getDbUnitsPerMicron]"
set row [lindex [$block getRows] 0]
puts $out "row [[$row getSite] getHeight]"

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set pins {}
        foreach mterm [$master getMTerms] {
            lappend pins [$mterm getName]:[$mterm getIoType]:[$mterm getSigType]
        }
        puts $out "master [$master getName] [$master getType] [$master getWidth] [$master getHeight] [join $pins { }]"
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    puts $out [join [list inst [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
        [$inst isDoNotTouch] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] " "]
}

foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $out [join [list port [$bterm getName] [$bterm getIoType] \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] " "]
}
close $out
