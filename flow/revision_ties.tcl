# REVISION TIES

# The unused tie of each revision bit has an open output, so dead-logic
# removal would delete it. Both ties of every bit and the D net of every
# revision flop are made dont_touch before that step. Sixteen ties are
# expected, and a missing one stops the flow here.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision_id\.g_bit\\?\[(\d)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
        dict set revision_ties $bit,$kind $inst
    }
}
if {[dict size $revision_ties] != 16} {
    error "revision ties: found [dict size $revision_ties] of 16 after synthesis"
}
# global_connect skips dont_touch cells, so the supply pins are joined here.
# The supply nets do not exist yet after synthesis.
set supplies {}
foreach {type name} {POWER VDD GROUND VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $net setSpecial
        $net setSigType $type
    }
    dict set supplies $type $net
}

dict for {key inst} $revision_ties {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {[dict exists $supplies $type]} {
            $iterm connect [dict get $supplies $type]
        }
    }
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            $net setDoNotTouch 1
        }
    }
}
puts "revision ties: 16 ties and their nets made dont_touch"
