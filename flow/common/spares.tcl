# Spare-cell stage: clusters of tied-off spare gates and flip-flops for a
# later metal-only ECO, placed after placement and before the clock tree.
#
# The clusters follow a regular pattern of tiles over the bounding box of the
# level's registers, so the pattern covers where the logic is. Each tile that
# holds at least spare_min_registers registers gets one cluster, at the point
# nearest the tile's centre that lies in a row (spare_clearance from its
# ends), keeps spare_macro_clearance from every macro (spare_pin_clearance
# from its pin edges) and spare_zone_clearance from the level's blocked zones
# (spare_blocked_zones, found from the layout in the level's spares.tcl). A
# cluster reaches about 3 um either side of its point. The legalizer then
# puts the cluster's cells on free sites around that point.
#
# The spares' inputs are tied, their outputs open. The gates and tie cells
# and the tie nets are marked dont_touch, so that no repair step sizes,
# buffers or removes them. The flip-flops stay free, since the tree builder
# stops on a dont_touch flop; their clock and data pins are tied, so they are
# no clock sinks and no repair path reaches them.
source flow/common/util.tcl
source flow/common/spare_mix.tcl

open_stage 4_place
source $level_dir/spares.tcl
source flow/common/padding.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# Every master of the mix and of the ties must be one that the flow may use.
set spare_masters [concat [lmap {kind master tie} $spare_mix {set master}] \
    [lmap {kind master pin net} $spare_ties {set master}]]
foreach master [lsort -unique $spare_masters] {
    set cell [get_lib_cells -quiet */$master]
    if {$cell eq ""} {
        error "spares: $master is in no library read"
    }
    if {[get_property [lindex $cell 0] dont_use]} {
        error "spares: $master is barred from the flow (dont_use)"
    }
}
set db [ord::get_db]
proc master_named {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no abstract of $name"
    }
    return $master
}

# standard-cell area: the row pieces, by row height
set rows {}
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
}
set row_ys [lsort -integer [dict keys $rows]]

# macros and blocked zones, each grown by its clearance, in dbu
# A macro's edges that hold its signal pins keep spare_pin_clearance, which
# leaves the wires and buffers at its pins their room.
set obstacles {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set grow {}
    foreach side {west south east north} {
        dict set grow $side [dbu $spare_macro_clearance]
    }
    # each signal pin counts for the edge nearest to it
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        set distances [list \
            [list west [expr {[$pin xMin] - [$box xMin]}]] [list south [expr {[$pin yMin] - [$box yMin]}]] \
            [list east [expr {[$box xMax] - [$pin xMax]}]] [list north [expr {[$box yMax] - [$pin yMax]}]]]
        set side [lindex [lsort -integer -index 1 $distances] 0 0]
        dict set grow $side [dbu $spare_pin_clearance]
    }
    puts [format "spares: %s keeps %s um" [$inst getName] \
        [join [lmap side {west south east north} {format "%s %.1f" $side [um [dict get $grow $side]]}] ", "]]
    lappend obstacles [list [$inst getName] \
        [expr {[$box xMin] - [dict get $grow west]}] [expr {[$box yMin] - [dict get $grow south]}] \
        [expr {[$box xMax] + [dict get $grow east]}] [expr {[$box yMax] + [dict get $grow north]}]]
}
set zones [spare_blocked_zones $block]
foreach zone $zones {
    lassign $zone name x1 y1 x2 y2
    puts [format "spares: blocked zone %s: (%.2f %.2f) to (%.2f %.2f) um" $name $x1 $y1 $x2 $y2]
    set margin [dbu $spare_zone_clearance]
    lappend obstacles [list $name [expr {[dbu $x1] - $margin}] [expr {[dbu $y1] - $margin}] \
        [expr {[dbu $x2] + $margin}] [expr {[dbu $y2] + $margin}]]
}

# A point may anchor a cluster if it lies in a row piece, at least
# spare_clearance from its ends, and outside every grown obstacle.
set clearance [dbu $spare_clearance]
proc allowed {x y} {
    foreach obstacle $::obstacles {
        lassign $obstacle name x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 0
        }
    }
    set row_y [expr {$y - ($y - [lindex $::row_ys 0]) % $::row_height}]
    if {![dict exists $::rows $row_y]} {
        return 0
    }
    foreach piece [dict get $::rows $row_y] {
        lassign $piece x1 x2
        if {$x >= $x1 + $::clearance && $x <= $x2 - $::clearance} {
            return 1
        }
    }
    return 0
}

# registers of the level's own logic: sequential cells other than clock gates
set sequential {}
foreach cell [get_lib_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" */*] {
    dict set sequential [get_name $cell] 1
}
set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $sequential [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}
if {![llength $registers]} {
    error "spares: no register found"
}

# tiles over the registers' bounding box, no larger than spare_pitch
set xs [lsort -integer [lmap r $registers {lindex $r 0}]]
set ys [lsort -integer [lmap r $registers {lindex $r 1}]]
set x_low [lindex $xs 0]
set x_high [lindex $xs end]
set y_low [lindex $ys 0]
set y_high [lindex $ys end]
lassign $spare_pitch pitch_x pitch_y
set columns [expr {max(1, int(ceil(($x_high - $x_low) / double([dbu $pitch_x]))))}]
set tile_rows [expr {max(1, int(ceil(($y_high - $y_low) / double([dbu $pitch_y]))))}]
set tile_w [expr {($x_high - $x_low) / double($columns)}]
set tile_h [expr {($y_high - $y_low) / double($tile_rows)}]
puts [format "spares: registers from (%.2f %.2f) to (%.2f %.2f) um, %d x %d tiles of %.2f x %.2f um" \
    [um $x_low] [um $y_low] [um $x_high] [um $y_high] $columns $tile_rows [um $tile_w] [um $tile_h]]

set counts {}
foreach r $registers {
    lassign $r x y
    set i [expr {min($columns - 1, int(($x - $x_low) / $tile_w))}]
    set j [expr {min($tile_rows - 1, int(($y - $y_low) / $tile_h))}]
    dict incr counts "$i $j"
}

# anchors: from the south-west tile, row by row, searched on a grid of
# four sites by one row
set site [dbu 0.054]
set step [expr {4 * $site}]
set anchors {}
for {set j 0} {$j < $tile_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
        set held [expr {[dict exists $counts "$i $j"] ? [dict get $counts "$i $j"] : 0}]
        if {$held < $spare_min_registers} continue
        set cx [expr {$x_low + ($i + 0.5) * $tile_w}]
        set cy [expr {$y_low + ($j + 0.5) * $tile_h}]
        set best {}
        set best_distance {}
        for {set y [expr {int($y_low + $j * $tile_h)}]} {$y <= $y_low + ($j + 1) * $tile_h} {incr y $row_height} {
            for {set x [expr {int($x_low + $i * $tile_w)}]} {$x <= $x_low + ($i + 1) * $tile_w} {incr x $step} {
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$best_distance ne "" && $distance >= $best_distance} continue
                if {[allowed $x $y]} {
                    set best [list $x $y]
                    set best_distance $distance
                }
            }
        }
        if {$best eq ""} {
            puts [format "spares: tile %d,%d (%d registers) has no allowed point" $i $j $held]
            continue
        }
        lappend anchors [list {*}$best $held $i $j]
    }
}

# clusters: the mix and the tie cells in rows of six around the anchor,
# which the legalizer then moves onto free sites
set padding_sites 2
set index 0
foreach anchor $anchors {
    lassign $anchor ax ay held i j
    set cluster [spare_cluster_name $index]
    set cells {}
    foreach {kind master pin suffix} $spare_ties {
        set inst [odb::dbInst_create $block [master_named $master] ${cluster}_$kind]
        set net [odb::dbNet_create $block ${cluster}_$suffix]
        [$inst findITerm $pin] connect $net
        dict set tie_net $suffix $net
        lappend cells $inst
    }
    foreach {kind master suffix} $spare_mix {
        set inst [odb::dbInst_create $block [master_named $master] ${cluster}_$kind]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect [dict get $tie_net $suffix]
            }
        }
        lappend cells $inst
    }
    # dont_touch once connected: the database refuses a connection to either
    foreach inst $cells {
        if {![dict exists $sequential [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
        }
    }
    foreach net [dict values $tie_net] {
        $net setDoNotTouch 1
    }
    set x [expr {$ax - [dbu 3.0]}]
    set y [expr {$ay - $row_height}]
    set in_row 0
    foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr x [expr {[[$inst getMaster] getWidth] + $padding_sites * $site}]
        if {[incr in_row] == 6} {
            set in_row 0
            set x [expr {$ax - [dbu 3.0]}]
            incr y $row_height
        }
    }
    puts [format "spares: %s at (%.2f %.2f) um, tile %d,%d of %d registers" $cluster [um $ax] [um $ay] $i $j $held]
    incr index
}
puts "spares: $index clusters of [expr {[llength $spare_mix] / 3}] cells and [expr {[llength $spare_ties] / 4}] tie cells"
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 4_spares
save_stage 4_spares
