read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

# THRESHOLD VOLTAGE SWAPS

set file [open $::env(ECO_SWAPS)]
set swapped 0
while {[gets $file line] >= 0} {
    lassign [split $line " "] name master_name
    set inst [$block findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
        error "eco: cannot swap $name to $master_name"
    }
    $inst swapMaster $master
    incr swapped
}
close $file
puts "eco: $swapped threshold voltage swaps made"

# FILL AND SUPPLIES

filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_ROUTE_ODB)
