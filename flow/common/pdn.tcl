# Power grid stage
source flow/common/util.tcl

open_stage 2_floorplan

source $level_dir/pdn.tcl
pdngen

source_supply_rc
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
