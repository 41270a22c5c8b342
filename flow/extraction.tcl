# EXTRACTION AND CONSTRAINTS AFTER ROUTING

# extract_parasitics leaves its result in the database, and the timer sees
# none of it until the SPEF is read back. Timed without it, every wire is
# ideal, and on pass-2 the flow read +25.0 ps of setup where sign-off read
# -88.2 ps. ASAP7 has one set of extraction rules, so one SPEF serves every
# corner, as in sign-off. It is read into each corner by name, because a
# single read_spef left fast-corner hold 6.5 ps off.
proc read_extracted {spef_file} {
    foreach corner [sta::scenes] {
        read_spef -corner $corner $spef_file
    }
}

# Port delays count from the register nearest the mean clock arrival, which
# the SDC picks when it is read, so the SDC is read (again, if the caller
# has read it) once the wires are annotated. The SPEF is then read once
# more, because a load set after the SDC's first arrival reaches the timer
# only through a new read. The caller sets SIGNOFF_MODE.
proc extract_routed_parasitics {} {
    # Via resistance in ohms a cut, as sign-off sets it before extracting.
    # The extraction takes it from the database's cut layers, and the
    # technology LEF gives none. A database read back from DEF holds zero
    # (the metal-only revision's 6_1_fill.odb read +6.7 ps on the PTU_ID
    # path against sign-off's -1.1 ps), and a stage database holds these
    # values only because set_layer_rc -via in layer_rc.tcl stores them.
    # A stored value other than zero or the kit's stops the run.
    set cut_ohms {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
    set tech [ord::get_db_tech]
    set empty {}
    dict for {name ohms} $cut_ohms {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL"} {
            error "extraction: no cut layer $name"
        }
        set stored [$layer getResistance]
        if {$stored == 0} {
            lappend empty $name
        } elseif {abs($stored - $ohms) > 0.001 * $ohms} {
            error "extraction: the database gives $name [format %.2f $stored] ohm a cut, and the kit $ohms"
        }
        $layer setResistance $ohms
    }
    puts "extraction: the kit's via resistance set on V1 to V9, [llength $empty] of them stored as zero ([join $empty ,])"

    set spef_file $::env(OBJECTS_DIR)/extracted_[pid].spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef_file
    read_extracted $spef_file

    set ::clock_tree_built 1
    foreach sdc $::env(PTU_SDC_FILES) {
        read_sdc $sdc
    }
    read_extracted $spef_file
    file delete $spef_file

    # A driver without parasitics is timed as an ideal wire. A driver
    # without a load has no wire to extract: the spare gates' open outputs,
    # the unused revision ties, the four unread address bits and buffers
    # that repair left without a load. The spare tie nets are routed and
    # annotated like any other.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        error "extraction: no annotation summary"
    }
    set loadless 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                incr loadless
                continue
            }
            set loads [llength [$net getBTerms]]
            foreach other [$net getITerms] {
                incr loads [$other isInputSignal]
            }
            if {$loads == 0} {
                incr loadless
            }
        }
    }
    set nets [llength [get_nets -hierarchical *]]
    puts "extraction: $unannotated drivers without parasitics ($nets nets), $loadless drivers without a load"
    if {$unannotated - $loadless > 0.01 * $nets} {
        error "extraction: [expr {$unannotated - $loadless}] drivers with a load have no parasitics"
    }
}

# With both corners in one session, axi_clk takes the slow corner's latency
# up to its divider at the fast corner, and the fast one's at the slow
# corner. Paths into and out of axi_clk agree with sign-off only with one
# corner loaded (CORNERS=slow, then CORNERS=fast).
