set block [ord::get_db_block]
set core [$block getCoreArea]

# RULE-LANE REGION

# The strip from the west edge to 12 um past the rule macros holds the
# capture registers and the rule lanes. It is kept below 60% local density
# so that the check that the ECO adds, and its spare gates, fit beside the
# rule macros without moving placed cells.
set lane_right 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match *rule_lane* [$inst getName]]} continue
    set lane_right [expr {max($lane_right, [[$inst getBBox] xMax])}]
}
if {$lane_right == 0} {
    error "no rule macro found for the rule-lane region"
}
set region [list \
    [ord::dbu_to_microns [$core xMin]] \
    [ord::dbu_to_microns [$core yMin]] \
    [expr {[ord::dbu_to_microns $lane_right] + 12.0}] \
    [ord::dbu_to_microns [$core yMax]]]
create_blockage -region $region -max_density 50
