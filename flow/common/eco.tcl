# ECO stage: the last hold misses and lost port buffers, mended on the routed
# database with extracted parasitics, then routed again where touched
source flow/common/util.tcl

open_routed_stage 6_route
source $level_dir/route.tcl
source flow/common/padding.tcl

# parasitics of the routed level at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_route.spef
read_parasitics $build/6_route.spef

remove_fillers
global_route -start_incremental

# Every port that is read or driven needs a buffer between it and the
# logic, and setup repair can fold one into a gate. Those ports get theirs
# back.
set block [ord::get_db_block]
set rebuffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set pins [$net getITerms]
    if {[llength $pins] == 0} continue
    if {[llength $pins] == 1} {
        set cell [get_lib_cells -quiet */[[[[lindex $pins 0] getInst] getMaster] getName]]
        if {$cell ne "" && [get_property [lindex $cell 0] is_buffer]} continue
    }
    set name eco_port_[regsub -all {[^A-Za-z0-9]} [$bterm getName] _]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name $name -net_name ${name}_net
    incr rebuffered
}
puts "eco: $rebuffered ports given a buffer again"

# Hold first, then setup, which also resizes the hold cells that came to
# drive a late net.
repair_timing -hold -hold_margin $eco_hold_margin
repair_timing -setup -setup_margin $eco_setup_margin
detailed_placement
global_route -end_incremental

detailed_route -output_drc $build/reports/6_eco.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $route_top_layer -verbose 1
filler_placement $fill_cells
check_placement -verbose

save_stage 6_eco
