# SLACK OF THE CHANGED PATHS

# One corner a session, as sign-off times. MECO_PARASITICS is extracted
# for a routed database, or placement for the edited one before its route.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MECO_TIMING_ODB)
set block [ord::get_db_block]
set corner $::env(CORNERS)
set label $::env(MECO_TIMING_LABEL)
set ::env(SIGNOFF_MODE) func

if {$::env(MECO_PARASITICS) eq "extracted"} {
    source $::env(PTU_FLOW_DIR)/extraction.tcl
    extract_routed_parasitics
} else {
    set ::clock_tree_built 1
    foreach sdc $::env(PTU_SDC_FILES) {
        read_sdc $sdc
    }
    source $::env(PTU_FLOW_DIR)/layer_rc.tcl
    estimate_parasitics -placement
}

proc pin_named {name} {
    set slash [string last / $name]
    set cell [string map {\[ \\[ \] \\]} [string map {\\ {}} [string range $name 0 [expr {$slash - 1}]]]]
    set pin [get_pins -quiet $cell/[string range $name [expr {$slash + 1}] end]]
    if {$pin eq ""} {
        error "meco timing: no pin $name"
    }
    return $pin
}

proc worst {pins delay} {
    set worst ""
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay $delay -group_path_count 1]
        if {$path eq ""} {
            error "meco timing: no timed path to [get_full_name $pin]"
        }
        set value [expr {[get_property $path slack] * 1.0}]
        if {$worst eq "" || $value < $worst} {
            set worst $value
        }
    }
    return $worst
}

# Endpoints by the spare that feeds them
set groups [dict create]
set file [open $::env(MECO_PLAN)]
while {[gets $file line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "endpoint"} {
        dict lappend groups [lindex $fields 1] [pin_named [lindex $fields 2]/[lindex $fields 3]]
    }
}
close $file
if {[dict size $groups] == 0} {
    error "meco timing: the plan names no endpoint"
}
set out [open $::env(MECO_TIMING_REPORT) w]
dict for {spare pins} $groups {
    set line [format "%-8s %-6s %-20s %3d endpoints  setup %7.1f ps  hold %7.1f ps" \
        $label $corner $spare [llength $pins] [worst $pins max] [worst $pins min]]
    puts "meco timing: $line"
    puts $out $line
}
close $out
