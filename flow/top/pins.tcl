# Top pins
# Request and result lanes stand on the hub's west edge, facing the pipeline,
# one stretch of 62 um per lane with lane 0 southmost. AXI, APB, clocks,
# resets and test ports stand on the hub's south edge. The north and east
# edges, the notch edges, the west edge of the north-west tile and the south
# edge under the banks get no pins. The stage that places cells runs this
# file again once they have places.
source $level_dir/outline.tcl
clear_io_pin_constraints

# The core clock enters where the south strip begins, at the hub's east side,
# so the tree can split there toward the strip and through the hub toward the
# middle channel.
place_pin -pin_name clk -layer M5 -location [list [expr {$tile - 0.036}] 0] -force_to_die_boundary

# lanes
set lane_span [expr {($tile - 4.0) / 3}]
for {set lane 0} {$lane < 3} {incr lane} {
    set names [list "req_valid\[$lane\]" "req_credit\[$lane\]" "res_valid\[$lane\]" "res_ready\[$lane\]"]
    foreach {bus width} {req_group 16 req_size 11 req_hash 32 req_tag 16 res_data 34} {
        for {set bit 0} {$bit < $width} {incr bit} {
            lappend names "$bus\[[expr {$lane * $width + $bit}]\]"
        }
    }
    set low [expr {2.0 + $lane * $lane_span}]
    set_io_pin_constraint -pin_names [get_ports $names] \
        -region left:[format %.2f $low]-[format %.2f [expr {$low + $lane_span}]]
}

# south edge, west to east: APB, test and resets, AXI
set_io_pin_constraint -pin_names [get_ports {apb_* pclk presetn}] -region bottom:2-40
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out* rst_n}] -region bottom:40-62
set_io_pin_constraint -pin_names [get_ports {m_axi_*}] -region bottom:62-186

exclude_io_pin_region -region top:* -region right:* \
    -region left:[expr {$tile - 2}]-$die_height \
    -region bottom:186-$die_width
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
