# SCAN CHAIN ORDER BY CLOCK LEAF

# The chains were stitched by location before the clock tree existed
# (scan_stitch.tcl), so a chain passed from leaf to leaf at almost every
# flop, and each of those shift paths carried the skew between two leaves
# into hold at the fast corner: in run rev4-2, about 2,300 of them needed
# hold buffers. Here, after the tree, the flops of each chain are ordered again
# so that the flops of one leaf follow one another, since a shift path
# within a leaf has no skew but the leaf's own. Each leaf takes the place
# in the chain of its first flop there, and its flops keep their order, so
# the chain still runs up and down its strip. A chain keeps its flops, its
# ports and buffers, and its head up to its lockup latch, which follows the
# axi_clk flops. A chain must still not end on the first flop of a reset
# synchronizer (scan_stitch.tcl).
#
# Sourced by hold_repair.tcl before hold is repaired.

proc scan_reorder_fail {message} {
    error "scan reorder: $message"
}

# The scan successor of a net: the SI pin of a scan flop, the D pin of the
# chain's lockup latch, or the input of the chain's scan_out buffer, on the
# net itself or behind the buffers that the placement and tree repairs put
# on it. Exactly one is allowed.
proc scan_successor {net chain} {
    set found {}
    set nets [list $net]
    set seen 0
    while {[llength $nets]} {
        set nets [lassign $nets current]
        if {[incr seen] > 64} {
            scan_reorder_fail "net [$net getName] of chain $chain leads through more than 64 buffer nets"
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[$inst getName] eq "scan_lockup_$chain" && $pin eq "D"} {
                lappend found [list latch $inst]
            } elseif {[$inst getName] eq "scan_out_buffer_$chain" && $pin eq "A"} {
                lappend found [list out $inst]
            } elseif {[string match BUF* $master] && ![string match scan_* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
            }
        }
    }
    if {[llength $found] != 1} {
        scan_reorder_fail "net [$net getName] of chain $chain has [llength $found] scan successors"
    }
    return [lindex $found 0]
}

# Connects a scan input pin to a net. A buffer that drove the pin and is
# left without a load is removed, and so on up its tree.
proc scan_connect {iterm net} {
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    while {$old ne "NULL" && [$old getName] ne [$net getName]} {
        if {[llength [$old getBTerms]]} {
            return
        }
        set driver ""
        set loads 0
        foreach other [$old getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            } elseif {[$other isInputSignal]} {
                incr loads
            }
        }
        if {$loads || $driver eq "" || ![string match BUF* [[$driver getMaster] getName]]
            || [string match scan_* [$driver getName]]} {
            return
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old
        incr ::scan_buffers_removed
        set old $input
    }
}

proc scan_output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        scan_reorder_fail "[$inst getName] has no net on $pin"
    }
    return $net
}

proc scan_leaf_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$previous ne "" && $leaf ne $previous} {
            incr changes
        }
        set previous $leaf
    }
    return $changes
}

proc scan_reorder {chain_count} {
    set block [ord::get_db_block]
    set scan_flops 0
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            incr scan_flops
        }
    }
    set ::scan_buffers_removed 0
    set linked 0
    set changes_before 0
    set changes_after 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set input_buffer [$block findInst "scan_in_buffer_$chain"]
        set output_buffer [$block findInst "scan_out_buffer_$chain"]
        if {$input_buffer eq "NULL" || $output_buffer eq "NULL"} {
            scan_reorder_fail "chain $chain has no scan_in or scan_out buffer"
        }

        # The chain as stitched: the flops ahead of the lockup latch, if
        # any, and the flops after it.
        set head {}
        set tail {}
        set tail_input [scan_output_net $input_buffer Y]
        set net $tail_input
        set latch ""
        while 1 {
            lassign [scan_successor $net $chain] kind inst
            if {$kind eq "out"} {
                break
            } elseif {$kind eq "latch"} {
                if {$latch ne ""} {
                    scan_reorder_fail "chain $chain passes its lockup latch twice"
                }
                set latch $inst
                set head $tail
                set tail {}
                set net [scan_output_net $inst Q]
                set tail_input $net
            } else {
                lappend tail $inst
                set net [scan_output_net $inst QN]
            }
            if {[llength $head] + [llength $tail] > $scan_flops} {
                scan_reorder_fail "chain $chain does not reach its scan_out buffer"
            }
        }
        if {[llength $tail] < 2} {
            scan_reorder_fail "chain $chain has [llength $tail] flops after its head"
        }

        # Leaves in the order of their first flop.
        set leaves [dict create]
        foreach inst $tail {
            dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
        }
        set order {}
        dict for {leaf flops} $leaves {
            lappend order {*}$flops
        }
        set last [lindex $order end]
        if {[regexp {u_reset_sync_(core|axi)\.stages\\?\[0\\?\]} [$last getName]]} {
            set order [lreplace $order end-1 end $last [lindex $order end-1]]
        }
        if {[lsort $order] ne [lsort $tail]} {
            scan_reorder_fail "chain $chain would not keep its flops"
        }

        # Restitch the tail.
        set net $tail_input
        foreach inst $order {
            scan_connect [$inst findITerm SI] $net
            set net [scan_output_net $inst QN]
        }
        scan_connect [$output_buffer findITerm A] $net

        set before [scan_leaf_changes [concat $head $tail]]
        set after [scan_leaf_changes [concat $head $order]]
        incr changes_before $before
        incr changes_after $after
        incr linked [expr {[llength $head] + [llength $order]}]
        puts [format "scan reorder: chain %d, %d flops (%d ahead of a lockup latch), leaf changes %d before, %d after" \
            $chain [expr {[llength $head] + [llength $order]}] [llength $head] $before $after]
    }
    if {$linked != $scan_flops} {
        scan_reorder_fail "$linked flops on the chains, $scan_flops scan flops in the design"
    }
    puts "scan reorder: $linked flops in $chain_count chains, leaf changes $changes_before before, $changes_after after,\
        $::scan_buffers_removed buffers left without a load removed"
}

scan_reorder 8
