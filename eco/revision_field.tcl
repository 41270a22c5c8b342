# REVISION FIELD CHECK

# Every revision flop and tie must still be there after a change, each
# flop's D on the tie of its bit's value. revision is the PTU_ID revision
# in hex.
proc check_revision_field {block revision tag} {
    if {![string is xdigit -strict $revision]} {
        error "$tag: no revision value in the plan"
    }
    set value [scan $revision %x]
    set flops [dict create]
    set ties [dict create]
    foreach inst [$block getInsts] {
        if {[regexp {u_revision_id\.revision\\?\[(\d+)\\?\]} [$inst getName] -> bit]} {
            dict set flops $bit $inst
        } elseif {[regexp {u_revision_id\.g_bit\\?\[(\d+)\\?\]\.u_tie_(high|low)$} [$inst getName] -> bit kind]} {
            dict set ties $bit,$kind $inst
        }
    }
    if {[dict size $flops] != 8 || [dict size $ties] != 16} {
        error "$tag: [dict size $flops] revision flops and [dict size $ties] revision ties, not 8 and 16"
    }
    dict for {bit flop} $flops {
        set tie [dict get $ties $bit,[expr {($value >> $bit) & 1 ? "high" : "low"}]]
        set net [[$flop findITerm D] getNet]
        set driver NULL
        if {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
        }
        if {$driver ne $tie} {
            error "$tag: D of [$flop getName] is not on [$tie getName]"
        }
    }
    puts [format "%s: revision field reads 0x%02X from its ties" $tag $value]
}
