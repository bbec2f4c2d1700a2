# Reserved M7 tracks

# A quarter of the M7 tracks over the whole outline, banks included, stays free
# for the chip's own routing: groups of 4 adjacent tracks repeat every 16
# tracks (1.024 um). Each group gets one obstruction that covers exactly the
# wires of its tracks and counts as a minimum-width wire, so the tracks beside
# it stay usable.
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
    set left [expr {[lindex $tracks $first] - $half_width}]
    set right [expr {[lindex $tracks [expr {$first + $reserved_group - 1}]] + $half_width}]

    # Over the notch a group stops at the notch's lower edge, and a group
    # astride the notch's west edge is cut in two there.
    set pieces [list \
        [list $left [expr {min($right, $notch_left)}] [$die_box yMax]] \
        [list [expr {max($left, $notch_left)}] $right $notch_bottom]]
    foreach piece $pieces {
        lassign $piece x0 x1 top
        if {$x1 <= $x0} continue
        set obstruction [odb::dbObstruction_create $block $m7 $x0 [$die_box yMin] $x1 $top]
        $obstruction setEffectiveWidth [$m7 getWidth]
    }
    incr reserved_count $reserved_group
    incr group_count
}

puts [format "reserved M7: %d groups, %d of %d tracks (%.1f%%)" $group_count $reserved_count \
    [llength $tracks] [expr {100.0 * $reserved_count / [llength $tracks]}]]
