# Reserved M7 tracks

# A quarter of the M7 tracks over the whole outline, banks included, stays free
# for the chip's own routing: groups of 4 adjacent tracks repeat every 16
# tracks (1.024 um). Each reserved track gets an obstruction of exactly its
# wire. One obstruction over a whole group reads as wide metal to sign-off's
# spacing rules, which then refused wires on the tracks beside the group.
set reserved_group 4
set reserved_period 16

source $level_dir/outline.tcl
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set die_box [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set notch_left [expr {round($notch_x * $dbu)}]
set notch_bottom [expr {round($notch_y * $dbu)}]

set reserved_count 0
set group_count 0
for {set first 0} {$first + $reserved_group <= [llength $tracks]} {incr first $reserved_period} {
    for {set track $first} {$track < $first + $reserved_group} {incr track} {
        set left [expr {[lindex $tracks $track] - $half_width}]
        set right [expr {[lindex $tracks $track] + $half_width}]

        # Over the notch a track stops at the notch's lower edge.
        set top [expr {$left >= $notch_left ? $notch_bottom : [$die_box yMax]}]
        if {$right > $notch_left && $left < $notch_left} {
            error "reserved M7 track at [expr {double($left) / $dbu}] um straddles the notch's west edge"
        }
        odb::dbObstruction_create $block $m7 $left [$die_box yMin] $right $top
    }
    incr reserved_count $reserved_group
    incr group_count
}

puts [format "reserved M7: %d groups, %d of %d tracks (%.1f%%)" $group_count $reserved_count \
    [llength $tracks] [expr {100.0 * $reserved_count / [llength $tracks]}]]
