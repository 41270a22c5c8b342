# KEEP-OUTS OF THE READ-BACK CHECK

# The procs work on the globals of finish.tcl: dbu, pin_boxes and
# old_keep_outs as read, and dropped, failed, added and keep_outs as found.
# Boxes are in microns, and keep-out lines are a layer and four corners in
# database units.

proc overlaps_pin {box} {
    global pin_boxes
    lassign $box x1 y1 x2 y2
    foreach pin $pin_boxes {
        lassign $pin px1 py1 px2 py2
        if {$x1 < $px2 && $px1 < $x2 && $y1 < $py2 && $py1 < $y2} {
            return 1
        }
    }
    return 0
}

proc overlaps_keep_out {layer box} {
    global old_keep_outs dropped dbu
    lassign $box x1 y1 x2 y2
    set found 0
    foreach line $old_keep_outs {
        lassign [split $line " "] kept kx1 ky1 kx2 ky2
        set kx1 [expr {double($kx1) / $dbu}]
        set ky1 [expr {double($ky1) / $dbu}]
        set kx2 [expr {double($kx2) / $dbu}]
        set ky2 [expr {double($ky2) / $dbu}]
        if {$kept eq $layer && $x1 < $kx2 && $kx1 < $x2 && $y1 < $ky2 && $ky1 < $y2} {
            dict set dropped $line 1
            set found 1
        }
    }
    return $found
}

# MARKER TO KEEP-OUT OR ROUTE

# Where the keep-out would cover a pin of a rerouted net, or where the
# violation comes back inside a keep-out of an earlier attempt, the held
# signal nets of the violation (partners) are routed again with the others
# instead (release-1.3: a tie net's only pin access beside a held M2 wire;
# release-2.0: a spare's output net that shorted with its keep-out on M2).
proc resolve_marker {layer marker partners} {
    global failed added keep_outs dbu
    set grow 0.06
    lassign $marker x1 y1 x2 y2
    set box [list [expr {$x1 - $grow}] [expr {$y1 - $grow}] [expr {$x2 + $grow}] [expr {$y2 + $grow}]]
    set repeated [overlaps_keep_out $layer $box]
    if {([overlaps_pin $box] || $repeated) && [llength $partners]} {
        foreach name $partners {
            dict set failed $name 1
            dict set added [string map {\\ {}} $name] 1
            if {$repeated} {
                puts "meco check: $name joins the route, since the violation came back inside a keep-out"
            } else {
                puts "meco check: $name joins the route, since a keep-out there would cover a rerouted net's pin"
            }
        }
        return
    }
    lappend keep_outs [format "%s %d %d %d %d" $layer {*}[lmap value $box {expr {round($value * $dbu)}}]]
}

# KEEP-OUT FILE

# A marker inside the check boxes of two rerouted nets is found twice and
# gives the same line twice, so new keep-outs are counted as places.
proc write_keep_outs {path} {
    global old_keep_outs dropped keep_outs
    set kept {}
    foreach line $old_keep_outs {
        if {![dict exists $dropped $line]} {
            lappend kept $line
        }
    }
    set places [lsort -unique $keep_outs]
    set out [open $path w]
    if {[llength $kept] || [llength $places]} {
        puts $out [join [lsort -unique [concat $kept $places]] \n]
    }
    close $out
    puts "meco check: [llength $places] new keep-outs, [dict size $dropped] dropped"
}
