# SCAN CHAINS

# Eight chains stitched by location, before repair, so that the repair sees
# the final scan nets.
source_env_var_if_exists SCAN_STITCH_TCL

# SPARE GATES

source_env_var_if_exists SPARE_GATES_TCL

# DENSITY CAP

# The rule-lane cap has done its work once the cells are spread. Left in
# place, the partial blockage slows detailed placement from seconds to over
# ten minutes, so it is removed here.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
    }
}
