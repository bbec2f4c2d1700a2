# Floorplan stage: outline, macros, taps, pins and the scan flop swap
source flow/common/util.tcl

read_libraries
read_verilog $build/1_synth.v
link_design $level
read_timing_setup

source $level_dir/floorplan.tcl
source $platform/openRoad/make_tracks.tcl
source $level_dir/layers.tcl

# taps and end caps
# Rows are cut around every macro by its keep-out, set in the level's floorplan,
# which may also drop row pieces that are narrower than row_min_width.
set tap_options {}
if {[info exists row_min_width]} {
    lappend tap_options -row_min_width $row_min_width
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $macro_keepout_x -halo_width_y $macro_keepout_y {*}$tap_options

source $level_dir/pins.tcl
source flow/common/scan_swap.tcl

report_design_area
save_stage 2_floorplan
