set limit 32.0
read_db $::env(PTU_ODB)
set block [ord::get_db_block]

# LOGIC CELLS BY THRESHOLD VOLTAGE

set counted 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr counted
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
if {$counted == 0} {
    puts "FAIL: no logic cell in $::env(PTU_ODB)"
    exit 1
}
set share [expr {100.0 * $slvt / $counted}]
puts [format "FIGURE slvt_pct %.2f (%d of %d logic cells)" $share $slvt $counted]
if {$share > $limit} {
    puts [format "FAIL: SLVT is %.2f%% of the logic cells, above %.0f%%" $share $limit]
    exit 1
}
puts [format "pass SLVT %.2f%% of the logic cells, at most %.0f%%" $share $limit]
