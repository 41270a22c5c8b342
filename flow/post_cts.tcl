# CONSTRAINTS WITH THE TREE

# Port budgets count from the mean clock arrival, which exists only once
# the tree is built, so the SDC is read again here. SDC_FILE is no longer
# set at this stage, and the committed files are read by their own names.
set ::clock_tree_built 1
foreach sdc $::env(PTU_SDC_FILES) {
    read_sdc $sdc
}

# TIMING REPAIR

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
global_connect
