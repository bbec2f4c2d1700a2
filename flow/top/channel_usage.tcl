# Channel usage after global routing

# The south strip runs under the lower row of banks, the middle channel lies
# between the rows, and the north strip runs above the upper row. Each is cut
# across just inside the west edge of every bank along it, and the horizontal
# global routes through the cut are set against the free tracks of M2, M4 and
# M6 there, less the 0.25 that the router holds back. A cut above 80% is
# flagged.
set segments_file $build/4_global_route.segments
write_global_route_segments $segments_file

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set horizontal_layers {M2 M4 M6}
set derate 0.25
set limit 80.0

# channels, from the bank rows
set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecmp_bank"} {
        lappend banks [$inst getBBox]
    }
}
set lowest [lindex [lsort -integer [lmap box $banks {$box yMin}]] 0]
set lower {}
set upper {}
foreach box $banks {
    if {[$box yMin] == $lowest} {
        lappend lower $box
    } else {
        lappend upper $box
    }
}
set lower_top 0
set lower_left [[lindex $lower 0] xMin]
foreach box $lower {
    set lower_top [expr {max($lower_top, [$box yMax])}]
    set lower_left [expr {min($lower_left, [$box xMin])}]
}
set channels {}
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lower] {
    lappend channels [list "south strip" [expr {[$box xMin] + $dbu}] [[$block getDieArea] yMin] [$box yMin]]
}
# The middle channel is open to the hub west of the lower row. An upper bank
# that reaches over the lower row's west edge is cut just inside that edge
# instead, at the channel's mouth, where every wire to the banks beyond passes.
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $upper] {
    set left [$box xMin]
    if {$left < $lower_left && [$box xMax] > $lower_left} {
        set left $lower_left
    }
    lappend channels [list "middle channel" [expr {$left + $dbu}] $lower_top [$box yMin]]
}
set upper_top 0
foreach box $upper {
    set upper_top [expr {max($upper_top, [$box yMax])}]
}
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $upper] {
    lappend channels [list "north strip" [expr {[$box xMin] + $dbu}] $upper_top [[$block getDieArea] yMax]]
}

# free tracks at a cut: tracks in the band that no supply wire of the layer
# comes within one spacing of
proc free_tracks {block layer x y0 y1} {
    set grid [$block findTrackGrid $layer]
    set half [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set blocked {}
    foreach net {VDD VSS} {
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box xMin] > $x || [$box xMax] < $x} continue
                lappend blocked [list [$box yMin] [$box yMax]]
            }
        }
    }
    set count 0
    foreach y [$grid getGridY] {
        if {$y < $y0 || $y > $y1} continue
        set free 1
        foreach span $blocked {
            if {$y + $half > [lindex $span 0] && $y - $half < [lindex $span 1]} {
                set free 0
                break
            }
        }
        incr count $free
    }
    return $count
}

# horizontal route pieces crossing each cut
set crossings {}
set handle [open $segments_file]
while {[gets $handle line] >= 0} {
    if {[llength $line] != 6} continue
    lassign $line x0 y0 layer0 x1 y1 layer1
    if {$layer0 ne $layer1 || $y0 != $y1 || $x0 == $x1 || $layer0 ni $horizontal_layers} continue
    set low [expr {min($x0, $x1)}]
    set high [expr {max($x0, $x1)}]
    foreach channel $channels {
        lassign $channel name x band_low band_high
        if {$y0 >= $band_low && $y0 < $band_high && $low < $x && $high > $x} {
            dict incr crossings "$name,$x,$layer0"
        }
    }
}
close $handle

set report [open $build/reports/4_global_route.channels.rpt w]
puts $report [format "%-15s %9s %9s %7s %7s %7s %7s" channel cut_um band_um routes tracks derated usage]
foreach channel $channels {
    lassign $channel name x band_low band_high
    set routes 0
    set tracks 0
    foreach layer_name $horizontal_layers {
        set layer [$tech findLayer $layer_name]
        if {[dict exists $crossings "$name,$x,$layer_name"]} {
            incr routes [dict get $crossings "$name,$x,$layer_name"]
        }
        incr tracks [free_tracks $block $layer $x $band_low $band_high]
    }
    set derated [expr {round($tracks * (1 - $derate))}]
    set usage [expr {100.0 * $routes / $derated}]
    set flag [expr {$usage > $limit ? "  above 80%" : ""}]
    puts $report [format "%-15s %9.3f %4.0f-%-4.0f %7d %7d %7d %6.1f%%%s" $name [expr {double($x) / $dbu}] \
        [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}] $routes $tracks $derated $usage $flag]
}
close $report
set handle [open $build/reports/4_global_route.channels.rpt]
puts [read $handle]
close $handle
