# CLOCK WIRES

# The platform estimates clock wires at 51 ohm/um. The tree is routed on M5
# and above, so it is built against M5's resistance instead.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS

# The tree builder gives macros a tree of their own, balanced apart from the
# registers. Their clock pins are taken off before the tree is built and
# hung on the register tree afterwards, in post_cts.tcl.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm clk]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        error "macro [$inst getName] has no clock net"
    }
    lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
    $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] macro clock pins detached"
