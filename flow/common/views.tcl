# Timing view of a routed level at one corner, for the level above
# Each corner is written in a session of its own: with several loaded, the
# fast view took the slow clock-to-output and hid hold misses above.
source flow/common/util.tcl

set corner $::env(FLOW_VIEW_CORNER)
set ::env(FLOW_CORNERS) $corner
read_libraries
read_db $build/6_eco.odb
source $platform/setRC.tcl
read_spef $build/final/$level.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_VIEW_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${level}_$corner -corner $corner $build/final/${level}_$corner.lib
