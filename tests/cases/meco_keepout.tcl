# CONSTRUCTED CHECK STATE

# Two keep-outs of an earlier attempt and one pin of a rerouted net, as
# finish.tcl would have read them. Keep-outs are in database units, boxes
# in microns.
set dbu 1000
set pin_boxes {{70.100 50.000 70.118 50.100}}
set old_keep_outs {
    "M2 60000 40000 60100 40080"
    "M3 80000 40000 80090 40090"
}
set dropped [dict create]
set failed [dict create]
set added [dict create]
set keep_outs {}
source $::env(MECO_KEEP_OUT_PROCS)

# MARKERS

# Printed lines are kept to compare with the expected ones.
set printed {}
rename puts tcl_puts
proc puts {args} {
    if {[llength $args] == 1} {
        lappend ::printed [lindex $args 0]
    }
    tcl_puts {*}$args
}

# Back inside the M2 keep-out, as net11204 in the second route of release-2.0
resolve_marker M2 {60.050 40.020 60.070 40.040} net11204

# One M3 place in the check boxes of two rerouted nets
resolve_marker M3 {75.000 45.000 75.032 45.018} _05511_
resolve_marker M3 {75.000 45.000 75.032 45.018} _05511_

# Beside the rerouted pin
resolve_marker M2 {70.130 50.020 70.150 50.040} _01242_

# Over the M3 keep-out, but on M4
resolve_marker M4 {80.020 40.020 80.040 40.040} net9000

write_keep_outs $::env(MECO_KEEP_OUTS)

rename puts {}
rename tcl_puts puts

# EXPECTED RESULT

set errors 0
proc fail {message} {
    global errors
    puts "FAIL: $message"
    incr errors
}

set expected_lines {
    "meco check: net11204 joins the route, since the violation came back inside a keep-out"
    "meco check: _01242_ joins the route, since a keep-out there would cover a rerouted net's pin"
    "meco check: 2 new keep-outs, 1 dropped"
}
foreach line $expected_lines {
    if {$line ni $printed} {
        fail "line not printed: $line"
    }
}
foreach line $printed {
    if {$line ni $expected_lines} {
        fail "unexpected line: $line"
    }
}

set file [open $::env(MECO_KEEP_OUTS)]
set written [split [string trim [read $file]] \n]
close $file
set expected_file [list \
    "M3 74940 44940 75092 45078" \
    "M3 80000 40000 80090 40090" \
    "M4 79960 39960 80100 40100"]
if {$written ne $expected_file} {
    fail "keep-out file holds {[join $written {, }]}, expected {[join $expected_file {, }]}"
}

set expected_nets {_01242_ net11204}
foreach {label nets} [list "nets added to the route" $added "nets to route again" $failed] {
    set names [lsort [dict keys $nets]]
    if {$names ne $expected_nets} {
        fail "$label {$names}, expected {$expected_nets}"
    }
}

if {$errors} {
    puts "meco keep-out check: $errors failures"
    exit 1
}
puts "meco keep-out check: PASS"
exit 0
