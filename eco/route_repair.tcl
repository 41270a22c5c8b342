source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(PTU_ROOT)/eco/sizing.tcl
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}
source $::env(PTU_FLOW_DIR)/extraction.tcl

# ENDPOINTS OF THE PATCH

set endpoints {}
set file [open $::env(ECO_PLAN)]
while {[gets $file line] >= 0} {
    set step [split $line " "]
    if {[lindex $step 0] eq "rewire"} {
        lappend endpoints [lindex $step 1]/[lindex $step 2]
    }
}
close $file

# TIMING AND SIZING OF THE NEW PATHS

# The drives were chosen before routing. Here the cells on the worst path
# to a failing endpoint only move to a faster threshold voltage, which
# keeps their footprint and the wires, and each round is timed on a new
# extraction. The extraction drops the wires' patches, so this session
# writes no database: the swaps go to a list that route_finish.tcl makes
# on the routed database.
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

extract_routed_parasitics

# Endpoints outside the patch that fail setup after the new routing are
# taken up with the patch's own.
set patch_count [llength $endpoints]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
    set name [get_full_name [get_property $path endpoint]]
    set slash [string last / $name]
    if {$slash < 0} continue
    set pin [string map {\[ \\[ \] \\]} [string range $name 0 [expr {$slash - 1}]]]/[string range $name [expr {$slash + 1}] end]
    if {$pin ni $endpoints} {
        lappend endpoints $pin
    }
}
puts "eco: [expr {[llength $endpoints] - $patch_count}] failing endpoints outside the patch"
report_endpoints routed $endpoints

set hold_floor [expr {min([worst_slack $endpoints min], $::env(HOLD_SLACK_MARGIN))}]
for {set round 1} {$round <= 2 && [llength [failing $endpoints]]} {incr round} {
    set changed [swap_round [sizing_cells $endpoints] voltage $endpoints $hold_floor extract_routed_parasitics]
    if {![llength $changed]} break
    report_endpoints "voltage round $round," $endpoints
}

set file [open $::env(ECO_SWAPS) w]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ne [dict get $masters [$inst getName]]} {
        puts $file "[$inst getName] $master"
        incr swapped
    }
}
close $file
puts "eco: $swapped threshold voltage swaps after routing, [llength [failing $endpoints]] endpoints still failing"
