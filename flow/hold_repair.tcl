# HOLD REPAIR AFTER THE TREE

# Run in a session of its own with the fast corner alone. With both
# corners loaded, axi_clk takes the slow corner's latency up to its divider
# at the fast corner, and every path into axi_clk then reads about 80 ps
# short of hold (runs/correlation.rst).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HOLD_ODB)
if {$::env(CORNERS) ne "fast"} {
    error "hold repair: corners '$::env(CORNERS)', not fast alone"
}

source $::env(PTU_FLOW_DIR)/scan_reorder.tcl

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}
estimate_parasitics -placement

# The hold buffers are HB1xp67 (RVT), the library's hold buffer: on the
# clock tree database of run rev4-t1, with the chains ordered by leaf, it
# took 1,980 cells of 0.058 um2 where BUFx2 took 2,311 of 0.073 um2. The
# other fractional-drive cells stay out of use.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB1xp67_ASAP7_75t_R]
repair_timing_helper -hold
detailed_placement
global_connect
write_db $::env(HOLD_ODB)
