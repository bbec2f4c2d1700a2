# Bank outline, memories and keep-outs

# outline
# The height follows from the slice column: 19 rows (5.13 um) of interface logic
# along the pin edge under two 256x128 SRAMs of 84 um, so 642 rows or 173.34 um.
# One row height of margin above and below keeps the edge rails inside the die,
# which is 173.88 um high, so that the lower row of banks keeps its 18 um strip
# under a 192 um tile. The width gives 54% utilization to about 3,480 um2 of
# cells at PMT_ENTRIES = 40 after the scan swap and repair, and 4,073 um2 of
# memories: 1,495 sites or 80.73 um.
set site_width 0.054
set row_height 0.27
set core_width [expr {1495 * $site_width}]
set core_bottom $row_height
set core_top [expr {$core_bottom + 642 * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width [expr {$core_top + $row_height}]] \
    -core_area [list 0 $core_bottom $core_width $core_top]

# memories
# The slice column stands on the west edge, mirrored so that its pins on the
# macros' left edges face east. The tag and reorder column stands on the east
# edge unflipped, pins facing west, tags on top.
set block [ord::get_db_block]
proc macros_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    return [lsort $found]
}

# The memories' pins are on M4 at the track pitch from their origin, and the
# macro heights are whole pitches, so the column top snaps down to the 48 nm
# M4 grid and every pin lands on a track.
# Stacked memories stand ten tracks apart, because a wire to a pin at the
# edge of one broke M4 spacing to the other when they abutted.
set m4_pitch 0.048
set stack_gap [expr {10 * $m4_pitch}]
set column_bottom [expr {$core_bottom + 19 * $row_height}]
set column_top [expr {floor(($column_bottom + 2 * 84.0) / $m4_pitch) * $m4_pitch}]
set column_bottom [expr {$column_top - 2 * 84.0 - $stack_gap}]

set y [expr {$column_top + $stack_gap}]
foreach name [macros_of fakeram_256x128] {
    set y [expr {$y - $stack_gap - 84.0}]
    place_macro -macro_name $name -location [list 0 $y] -orientation MY -exact
}

set east_x [expr {$core_width - 8.36}]
set y [expr {$column_top + $stack_gap}]
foreach {master height} {fakeram7_256x32 42.0 fakeregfile_128x64 33.6} {
    foreach name [macros_of $master] {
        set y [expr {$y - $stack_gap - $height}]
        place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
    }
}
set east_bottom $y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# keep-outs
# Rows stop 1.08 um from every macro for pin access (taps cut them there).
# Beyond that, a 2.16 um band along each pin edge is held to half density, which
# leaves room for about five hold buffers on each memory input.
set macro_keepout_x 1.08
set macro_keepout_y 0.54
set band 2.16
set west_edge [expr {16.72 + $macro_keepout_x}]
create_blockage -region [list $west_edge $column_bottom [expr {$west_edge + $band}] $column_top] -max_density 50
set east_edge [expr {$east_x - $macro_keepout_x}]
create_blockage -region [list [expr {$east_edge - $band}] $east_bottom $east_edge $column_top] -max_density 50
