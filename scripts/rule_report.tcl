# Manufacturability rules of a routed level: clock layers, padding and the
# reserved M7 tracks. The report lists each rule with its count of
# violations and the first offenders.
source [file join [file dirname [info script]] target_util.tcl]

set level $::env(RULES_LEVEL)
set def $::env(RULES_DEF)
set report_file $::env(RULES_REPORT)

# targets
# A clock wire below the clock layers counts as pin access when the whole
# shape lies within pin_access um of a pin of its net, on M1 to M4. The
# allowance is set above the stubs that the router leaves on tree nets in the
# crowded strip under the banks' pins (up to about 1.9 um), so that what
# remains is clock routing on the lower layers.
set targets {
    ecmp_bank {
        clock_ports {clk}
        clock_layers {M5 M6}
        highest_layer M6
    }
    ecmp_resolver {
        clock_ports {clk pclk}
        clock_layers {M5 M7}
        reserved_layer M7 reserved_group 4 reserved_period 16
    }
}
set target [dict get $targets $level]
set pin_access 2.0
set access_top M4
set listed 10

require_files "rule report of $level" [concat $::env(TARGETS_LEFS) $::env(RULES_LIBS) [list $def]]
foreach lib $::env(RULES_LIBS) {
    read_liberty $lib
}
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]

proc layer_number {layer} {
    if {$layer eq "NULL" || ![regexp {^M(\d+)$} [$layer getName] -> number]} {
        return 0
    }
    return $number
}
proc layer_named {name} {
    return [string range $name 1 end]
}

# violations by rule: a count and the first offenders
set violations {clock_layers {} padding {} reserved_tracks {}}
set counts {clock_layers 0 padding 0 reserved_tracks 0}
set notes {clock_layers {} padding {} reserved_tracks {}}
proc violation {rule text} {
    dict incr ::counts $rule
    if {[dict get $::counts $rule] <= $::listed} {
        dict lappend ::violations $rule $text
    }
}
proc note {rule text} {
    dict lappend ::notes $rule $text
}
proc box_text {x1 y1 x2 y2} {
    return [format "(%.3f %.3f) (%.3f %.3f)" [microns $x1] [microns $y1] [microns $x2] [microns $y2]]
}

# the shapes of a net's routing, each as {kind layers x1 y1 x2 y2}, where
# layers holds the metal numbers that the shape touches
proc via_layers {shape} {
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
        set via [$shape getVia]
    }
    if {$via eq "NULL"} {
        return {}
    }
    return [list [layer_number [$via getBottomLayer]] [layer_number [$via getTopLayer]]]
}
proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set iterator [odb::dbWireShapeItr]
        set shape [odb::dbShape]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set kind via
                set layers [via_layers $shape]
            } else {
                set kind wire
                set layers [list [layer_number [$shape getTechLayer]]]
            }
            lappend shapes [list $kind $layers [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [layer_number [$via getBottomLayer]] [layer_number [$via getTopLayer]]]
                set kind via
            } else {
                set layers [list [layer_number [$box getTechLayer]]]
                set kind wire
            }
            lappend shapes [list $kind $layers [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $shapes
}

# library cells by function
set passing {}
foreach cell [get_lib_cells -quiet -filter "is_buffer == 1 || is_inverter == 1" */*] {
    dict set passing [get_name $cell] buffer
}
foreach cell [get_lib_cells -quiet -filter "is_clock_gate == 1" */*] {
    dict set passing [get_name $cell] gate
}
if {![dict size $passing]} {
    fail inputs "no buffer, inverter or clock gate in the libraries"
    finish "rule report of $level"
}
proc driven_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# rule 1: clock layers
# The clock network runs from the clock ports through buffers, inverters and
# the clock pins of clock gates. A net of it that drives one of those cells
# must route on the clock layers, apart from pin access.
lassign [dict get $target clock_layers] low_name high_name
set low [layer_named $low_name]
set high [layer_named $high_name]
set access_layer [layer_named $access_top]
set judged {}
set mixed {}
set visited {}
set queue {}
foreach port [dict get $target clock_ports] {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail inputs "no clock port $port"
        continue
    }
    lappend queue [$bterm getNet]
}
for {set i 0} {$i < [llength $queue]} {incr i} {
    set net [lindex $queue $i]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set drives_clock_cells 0
    set other_loads 0
    set gate_loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] && [[$iterm getMTerm] getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {![dict exists $passing $master]
            || ([dict get $passing $master] eq "gate" && [[$iterm getMTerm] getSigType] ne "CLOCK")} {
            incr other_loads
            continue
        }
        set drives_clock_cells 1
        if {[dict get $passing $master] eq "gate"} {
            set gate_loads 1
        }
        lappend queue {*}[driven_nets $inst]
    }
    if {$drives_clock_cells} {
        lappend judged $net
        if {$other_loads} {
            dict set mixed [$net getName] "with register loads"
        } elseif {$gate_loads} {
            dict set mixed [$net getName] "drives a clock gate"
        }
    }
}
if {![llength $judged]} {
    fail inputs "no clock net drives a clock cell, so there is no tree to judge"
}

set access [expr {round($pin_access * $dbu)}]
set excused 0
set farthest 0
set checked 0
foreach net $judged {
    set pins {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set shapes [net_shapes $net]
    if {![llength $shapes]} {
        violation clock_layers "[$net getName]: no routed wire"
        continue
    }
    foreach shape $shapes {
        lassign $shape kind layers x1 y1 x2 y2
        incr checked
        set top_layer [tcl::mathfunc::max {*}$layers]
        set bottom_layer [tcl::mathfunc::min {*}$layers]
        set names [join [lmap metal $layers {expr {"M$metal"}}] -]
        if {$top_layer > $high} {
            violation clock_layers "[$net getName]: $kind on $names at [box_text $x1 $y1 $x2 $y2]"
            continue
        }
        if {$bottom_layer >= $low} continue
        # pin access: the shape within the allowance around one of its pins
        set distance ""
        foreach pin $pins {
            lassign $pin u1 v1 u2 v2
            set reach [expr {max($u1 - $x1, $x2 - $u2, $v1 - $y1, $y2 - $v2, 0)}]
            if {$distance eq "" || $reach < $distance} {
                set distance $reach
            }
        }
        if {$bottom_layer >= 1 && $top_layer <= $access_layer + 1 && $distance ne "" && $distance <= $access} {
            incr excused
            set farthest [expr {max($farthest, $distance)}]
        } else {
            violation clock_layers "[$net getName][expr {[dict exists $mixed [$net getName]] ? " ([dict get $mixed [$net getName]])" : ""}]: $kind on $names at [box_text $x1 $y1 $x2 $y2], [expr {$distance eq "" ? "no pin" : [format "%.3f um from its nearest pin" [microns $distance]]}]"
        }
    }
}
note clock_layers [format "%d nets that drive clock cells, %d shapes; %d shapes below %s within %.1f um of a pin count as pin access (the farthest reaches %.3f um)" \
    [llength $judged] $checked $excused $low_name $pin_access [microns $farthest]]
# The router keeps to the clock layers only on nets that reach no clock pin
# of a register or macro, and a clock gate's clock pin counts as one. A net
# that drives clock buffers and a gate or a register may be routed as a leaf.
set with_registers [llength [lsearch -all -exact [dict values $mixed] "with register loads"]]
set with_gates [llength [lsearch -all -exact [dict values $mixed] "drives a clock gate"]]
if {[dict size $mixed]} {
    note clock_layers "of these, $with_registers also drive registers or macros and $with_gates drive clock gates, which the router may route as leaf nets"
}

# rule 2: padding
# Cells with five or more signal pins, scan flops and clock gates keep one
# free site on each side. Fill and decap cells may stand there, other cells
# may not.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set padded_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] ne "CORE"} continue
        set signal_pins 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signal_pins
            }
        }
        set gate [expr {[dict exists $passing [$master getName]] && [dict get $passing [$master getName]] eq "gate"}]
        if {$signal_pins >= 5 || $gate || [$master findMTerm SI] ne "NULL"} {
            dict set padded_masters [$master getName] 1
        }
    }
}
set rows {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_spacer $master]} continue
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        violation padding "[$inst getName] is not placed"
        continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set padded 0
dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $members $i] x1 x2 inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
        incr padded
        set left [expr {$i > 0 ? [lindex $members $i-1 2] : ""}]
        set right [expr {$i < $count - 1 ? [lindex $members $i+1 2] : ""}]
        set left_gap [expr {$i > 0 ? $x1 - [lindex $members $i-1 1] : $site_width}]
        set right_gap [expr {$i < $count - 1 ? [lindex $members $i+1 0] - $x2 : $site_width}]
        foreach gap [list $left_gap $right_gap] neighbour [list $left $right] side {left right} {
            if {$gap < $site_width} {
                violation padding [format "%s (%s): %s at %.3f um on its %s" [$inst getName] [[$inst getMaster] getName] \
                    [$neighbour getName] [microns $gap] $side]
            }
        }
    }
}
note padding "$padded padded cells, site width [format %.3f [microns $site_width]] um"

# rule 3: reserved M7 tracks
if {[dict exists $target reserved_layer]} {
    set layer [$tech findLayer [dict get $target reserved_layer]]
    set layer_number [layer_number $layer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        fail inputs "no [$layer getName] tracks in $def"
        finish "rule report of $level"
    }
    set tracks [$grid getGridX]
    set half_width [expr {[$layer getWidth] / 2}]
    set size [dict get $target reserved_group]
    set period [dict get $target reserved_period]
    set groups {}
    for {set first 0} {$first + $size <= [llength $tracks]} {incr first $period} {
        lappend groups [list [expr {[lindex $tracks $first] - $half_width}] \
            [expr {[lindex $tracks [expr {$first + $size - 1}]] + $half_width}]]
    }
    # the first group that ends right of x, by bisection
    proc first_group {x} {
        set low 0
        set high [llength $::groups]
        while {$low < $high} {
            set middle [expr {($low + $high) / 2}]
            if {[lindex $::groups $middle 1] <= $x} {
                set low [expr {$middle + 1}]
            } else {
                set high $middle
            }
        }
        return $low
    }
    set shapes_on_layer 0
    foreach net [$block getNets] {
        foreach shape [net_shapes $net] {
            lassign $shape kind layers x1 y1 x2 y2
            if {$layer_number ni $layers} continue
            incr shapes_on_layer
            for {set index [first_group $x1]} {$index < [llength $groups]} {incr index} {
                lassign [lindex $groups $index] left right
                if {$left >= $x2} break
                violation reserved_tracks [format "%s: %s on %s at %s, in the group at x %.3f to %.3f um" \
                    [$net getName] $kind [join [lmap metal $layers {expr {"M$metal"}}] -] [box_text $x1 $y1 $x2 $y2] \
                    [microns $left] [microns $right]]
            }
        }
    }
    note reserved_tracks [format "%d groups of %d in every %d of %d %s tracks; %d shapes on %s checked" \
        [llength $groups] $size $period [llength $tracks] [$layer getName] $shapes_on_layer [$layer getName]]
} else {
    # A bank leaves the layers above its own to the top.
    set highest [layer_named [dict get $target highest_layer]]
    set shapes_checked 0
    foreach net [$block getNets] {
        foreach shape [net_shapes $net] {
            lassign $shape kind layers x1 y1 x2 y2
            incr shapes_checked
            if {[tcl::mathfunc::max {*}$layers] > $highest} {
                violation reserved_tracks [format "%s: %s on %s at %s, above %s" [$net getName] $kind \
                    [join [lmap metal $layers {expr {"M$metal"}}] -] [box_text $x1 $y1 $x2 $y2] [dict get $target highest_layer]]
            }
        }
    }
    note reserved_tracks "$shapes_checked shapes checked, none may reach above [dict get $target highest_layer]"
}

# report
set titles {
    clock_layers "Clock nets that drive clock cells on the clock layers"
    padding "One free site beside padded cells"
    reserved_tracks "Reserved M7 tracks left free"
}
set report [open $report_file w]
puts $report "Manufacturability rules of $level from $def"
puts $report "Clock layers [join [dict get $target clock_layers] { to }], pin access on M1 to $access_top within $pin_access um of a pin"
foreach rule {clock_layers padding reserved_tracks} {
    set count [dict get $counts $rule]
    puts $report ""
    puts $report "[dict get $titles $rule]: $count violations"
    foreach line [dict get $notes $rule] {
        puts $report "  $line"
    }
    foreach line [dict get $violations $rule] {
        puts $report "  $line"
    }
    if {$count > $listed} {
        puts $report "  and [expr {$count - $listed}] more"
    }
    set summary "[lindex [dict get $notes $rule] 0]"
    if {$count} {
        fail $rule "$level: $count violations, such as [lindex [dict get $violations $rule] 0]"
    } else {
        pass $rule "$level: no violation ($summary)"
    }
}
close $report
puts "report: $report_file"
finish "rule report of $level"
