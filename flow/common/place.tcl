# Placement stage: global placement, pins by placement, scan stitching,
# design repair, timing-driven placement and legalization
source flow/common/util.tcl

open_stage 3_pdn
source $level_dir/place.tcl
source flow/common/padding.tcl

# first placement, pins float
global_placement -skip_io -density $place_density -random_seed $place_seed
source $level_dir/pins.tcl

# The chains follow this first placement.
source flow/common/scan_stitch.tcl
global_connect

# A buffer at every port, since sign-off wants one at each port that switches.
buffer_ports

# timing-driven placement
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
repair_design

# Bands of reduced density steer global placement only. The legalizer refuses
# the taps that stand under them, so they go before legalization.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement

# setup repair on placement parasitics, then legalize what it added
estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_place
save_stage 4_place
