# Early views of a placed level for the level above: an abstract LEF that
# closes every layer the level uses, and a Liberty model at the slow corner
# with ideal clocks. The views of the routed level replace them.
source flow/common/util.tcl

open_stage 4_place

# The clock port's driving cell would count into every arc of the model, so
# the clock is driven ideally here.
foreach clock [all_clocks] {
    set_drive 0 [get_property $clock sources]
}
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/$level.lef
write_timing_model -library_name ${level}_early $build/$level.lib
