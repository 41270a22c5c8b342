# TIMING REPAIR

# Setup is repaired here against ideal clocks, so that the clock tree
# starts from a placement that meets the period. Resizing alone left the
# scan enable tree and the grant window 110 to 240 ps short.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring

source $::env(PTU_FLOW_DIR)/revision_place.tcl

# SUPPLIES

# Buffers from repair are new instances and have no supply connection yet.
global_connect
