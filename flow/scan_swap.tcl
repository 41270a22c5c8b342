set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $scan_enable_port connect $scan_enable
}

# SWAP FLOPS FOR SCAN FLOPS

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, under
# the same name, with SE on scan_en. SI takes the flop's own QN until the
# chains are stitched after global placement. The divider's phase flop
# stays a plain flop, because it makes axi_clk and must not shift.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(SL|L|R)$} $master -> drive vt]} {
        error "flop [$inst getName] is a $master, which has no scan twin"
    }
    if {[string match *u_clock_divider* [$inst getName]]} {
        lappend kept [$inst getName]
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    # A revision flop's D net is dont_touch, and odb refuses to disconnect
    # it, so the flag is lifted for the swap and set again.
    set touch_kept {}
    dict for {pin net} $nets {
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            dict set touch_kept $pin $net
        }
    }
    set origin [$inst getOrigin]
    set orientation [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    $scan_inst setOrigin {*}$origin
    $scan_inst setOrient $orientation
    $scan_inst setPlacementStatus $status
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    dict for {pin net} $touch_kept {
        $net setDoNotTouch 1
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

if {[llength $kept] != 1} {
    error "expected the divider's phase flop alone to stay unscanned, kept: $kept"
}
puts "scan swap: $swapped flops swapped, kept [lindex $kept 0]"
