# Power grid stage
source flow/common/util.tcl

open_stage 2_floorplan

source $level_dir/pdn.tcl
pdngen
# A level's grid script may leave temporary shapes that steer pdngen; it
# removes them in pdn_finish once the grid is drawn.
if {[info procs pdn_finish] ne ""} {
    pdn_finish
}

source_supply_rc
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage 3_pdn
