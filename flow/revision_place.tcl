# REVISION TIE PAIRS

# Each bit's TIEHI and TIELO are fixed side by side in the free sites
# nearest to the bit's flop, so that a metal-only revision moves the flop's
# D by a wire of a few microns. The pairs are placed after detailed
# placement, on the site grid, and are FIRM from here on.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set window [expr {round(12.0 * $dbu)}]

set flops {}
set ties {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {u_revision_id\.revision\\?\[(\d)\\?\]} $name -> bit]} {
        dict set flops $bit $inst
    } elseif {[regexp {u_revision_id\.g_bit\\?\[(\d)\\?\]\.u_tie_(high|low)$} $name -> bit kind]} {
        dict set ties $bit,$kind $inst
    }
}
if {[dict size $flops] != 8 || [dict size $ties] != 16} {
    error "revision pairs: found [dict size $flops] of 8 flops and [dict size $ties] of 16 ties"
}
dict for {key tie} $ties {
    $tie setPlacementStatus UNPLACED
}

set rows {}
foreach row [$block getRows] {
    set site_width [[$row getSite] getWidth]
    lassign [$row getOrigin] x y
    lappend rows [list $y $x [expr {$x + [$row getSiteCount] * $site_width}] $site_width [$row getOrient] \
        [[$row getSite] getHeight]]
}

for {set bit 0} {$bit < 8} {incr bit} {
    set flop [dict get $flops $bit]
    set high [dict get $ties $bit,high]
    set low [dict get $ties $bit,low]
    set pair_width [expr {[[$high getMaster] getWidth] + [[$low getMaster] getWidth]}]
    set flop_box [$flop getBBox]
    set flop_x [$flop_box xMax]
    set flop_y [$flop_box yMin]

    # Occupied spans near the flop
    set spans {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced]} continue
        set box [$inst getBBox]
        if {[$box xMax] < $flop_x - $window - $pair_width || [$box xMin] > $flop_x + $window + $pair_width} continue
        if {[$box yMax] < $flop_y - $window || [$box yMin] > $flop_y + $window} continue
        lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    set best ""
    set best_cost 0
    foreach row $rows {
        lassign $row row_y row_x0 row_x1 site_width orient row_height
        if {abs($row_y - $flop_y) > $window} continue
        set row_spans {}
        foreach span $spans {
            lassign $span x0 y0 x1 y1
            if {$y1 > $row_y && $y0 < $row_y + $row_height} {
                lappend row_spans [list $x0 $x1]
            }
        }
        set left [expr {max($row_x0, $flop_x - $window)}]
        set left [expr {$row_x0 + (($left - $row_x0 + $site_width - 1) / $site_width) * $site_width}]
        set right [expr {min($row_x1, $flop_x + $window)}]
        for {set x $left} {$x + $pair_width <= $right} {incr x $site_width} {
            set cost [expr {abs($x - $flop_x) + abs($row_y - $flop_y)}]
            if {$best ne "" && $cost >= $best_cost} continue
            set free 1
            foreach span $row_spans {
                lassign $span x0 x1
                if {$x < $x1 && $x + $pair_width > $x0} {
                    set free 0
                    break
                }
            }
            if {$free} {
                set best [list $x $row_y $orient]
                set best_cost $cost
            }
        }
    }
    if {$best eq ""} {
        error "revision pairs: no free sites within 12 um of [$flop getName]"
    }
    lassign $best x y orient
    foreach tie [list $high $low] {
        $tie setOrient $orient
        $tie setLocation $x $y
        $tie setPlacementStatus FIRM
        incr x [[$tie getMaster] getWidth]
    }
    puts [format "revision pairs: bit %d at (%.3f, %.3f), %.2f um from its flop" $bit \
        [expr {double([lindex $best 0]) / $dbu}] [expr {double($y) / $dbu}] [expr {double($best_cost) / $dbu}]]
}

# SPARE GATES FIXED

# The spare gates and their ties are fixed too, so that the legalization
# in later repair steps cannot carry them away from their cluster points.
set fixed 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "spare gates: $fixed spare gates and ties fixed"
