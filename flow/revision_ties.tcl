# REVISION TIES

# The unused tie of each revision bit has an open output, so dead-logic
# removal would delete it. Both ties of every bit and the D net of every
# revision flop are made dont_touch before that step. Sixteen ties are
# expected, and a missing one stops the flow here.
set block [ord::get_db_block]
set revision_ties {}
foreach inst [$block getInsts] {
    if {[regexp {u_revision_id\.g_bit\[(\d)\]\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
        dict set revision_ties $bit,$kind $inst
    }
}
if {[dict size $revision_ties] != 16} {
    error "revision ties: found [dict size $revision_ties] of 16 after synthesis"
}
dict for {key inst} $revision_ties {
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            set_dont_touch [get_nets [$net getName]]
        }
    }
}
puts "revision ties: 16 ties and their nets made dont_touch"
