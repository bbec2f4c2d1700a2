# Floorplan and scan targets of a placed level, and its layer settings.
# Each rule that fails prints a FAIL line; the run exits 1 if any did.

set level $::env(FLOW_LEVEL)
set database $::env(FLOW_CHECK_DB)
set settings $::env(FLOW_CHECK_SETTINGS)

# targets
# scan_chains lists each clock port with the chains of its flops, and
# macro_chains the chains that run through the macros alone.
set targets {
    ecmp_bank {
        utilization 54.0 utilization_tolerance 1.0
        keepout_x 1.08 keepout_y 0.54
        pin_edges {south}
        signal_top M6 clock_layers {M5 M6}
        scan_chains {clk {0 1}}
    }
    ecmp_resolver {
        keepout_x 1.08 keepout_y 1.08
        pin_edges {west south}
        macro_orientation {R0 south}
        signal_top M7 clock_layers {M5 M7}
        reserved_layer M7 reserved_share 25.0 reserved_tolerance 0.5
        scan_chains {clk {16 17 18} pclk {19}}
        macro_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
        async_inputs {rst_n presetn}
    }
}
set target [dict get $targets $level]

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "pass $rule: $text"
}

# routing layers, read from the level's settings
set reader [interp create]
set routing {}
set clock_wire {}
proc record_layers {args} {
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-signal -clock}} {
            dict set ::routing $word [lindex $args [incr i]]
        }
    }
}
proc record_wire {args} {
    if {"-clock" in $args && "-layer" in $args} {
        set ::clock_wire [lindex $args [expr {[lsearch $args -layer] + 1}]]
    }
}
interp alias $reader set_routing_layers {} record_layers
interp alias $reader set_wire_rc {} record_wire
$reader eval [list source $settings]
interp delete $reader

proc layer_index {name} {
    if {![regexp {^M(\d+)$} $name -> index]} {
        return -1
    }
    return $index
}
if {![dict exists $routing -signal]} {
    fail signal_layers "no signal layer range in $settings"
} else {
    lassign [split [dict get $routing -signal] -] low high
    if {[layer_index $low] < 1 || [layer_index $high] != [layer_index [dict get $target signal_top]]} {
        fail signal_layers "signals on $low-$high, the target is M1 to [dict get $target signal_top]"
    } else {
        pass signal_layers "$low-$high"
    }
}
if {![dict exists $routing -clock]} {
    fail clock_layers "no clock layer range in $settings"
} else {
    lassign [split [dict get $routing -clock] -] low high
    if {[list $low $high] ne [dict get $target clock_layers]} {
        fail clock_layers "clock nets on $low-$high, the target is [join [dict get $target clock_layers] -]"
    } else {
        pass clock_layers "$low-$high"
    }
}

# database
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# die edges, from the outline: {x1 y1 x2 y2} for each, in order
set outline [[$block getDieAreaPolygon] getPoints]
set die_edges {}
foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lappend die_edges [concat $first $second]
}

# the die's top at x, for an outline with a notch
proc die_top {x} {
    set top {}
    foreach edge $::die_edges {
        lassign $edge x1 y1 x2 y2
        if {$y1 == $y2 && min($x1, $x2) <= $x && $x <= max($x1, $x2)} {
            lappend top $y1
        }
    }
    return [tcl::mathfunc::max {*}$top]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization: cells, taps and macros over the core
if {[dict exists $target utilization]} {
    set used 0.0
    foreach inst [concat $macros $cells] {
        set master [$inst getMaster]
        set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
    set core_area [expr {double([$core dx]) * [$core dy]}]
    set utilization [expr {100.0 * $used / $core_area}]
    set goal [dict get $target utilization]
    set text [format "%.1f%% of the core, the target is %.1f%%" $utilization $goal]
    if {abs($utilization - $goal) > [dict get $target utilization_tolerance]} {
        fail utilization $text
    } else {
        pass utilization $text
    }
}

# macro orientation
# With a target, every macro has the target orientation, and its signal pins
# lie nearest the target edge. Without one, the pins face the middle of the
# core in x, as the memories of a bank do.
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set turned 0
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x {}
    set pin_y {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        lappend pin_y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
    }
    if {![llength $pin_x]} continue
    set mean_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set mean_y [expr {[tcl::mathop::+ {*}$pin_y] / [llength $pin_y]}]
    if {[dict exists $target macro_orientation]} {
        lassign [dict get $target macro_orientation] orient side
        set distances [list \
            west [expr {$mean_x - [$box xMin]}] east [expr {[$box xMax] - $mean_x}] \
            south [expr {$mean_y - [$box yMin]}] north [expr {[$box yMax] - $mean_y}]]
        set nearest [lindex [lsort -real -stride 2 -index 1 $distances] 0]
        if {[$inst getOrient] ne $orient || $nearest ne $side} {
            fail macro_orientation "[$inst getName] is [$inst getOrient] with its pins $nearest, the target is $orient with the pins $side"
            incr turned
        }
    } else {
        set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
        if {($mean_x - $center) * ($middle - $center) <= 0} {
            fail macro_orientation "[$inst getName] ([$inst getOrient]) turns its pins away from the logic"
            incr turned
        }
    }
}
if {[llength $macros] && !$turned} {
    pass macro_orientation "[llength $macros] macros face the logic"
}

# macro keep-outs: no cell within the keep-out of a macro
if {[dict exists $target keepout_x]} {
    set keep_x [expr {round([dict get $target keepout_x] * $dbu)}]
    set keep_y [expr {round([dict get $target keepout_y] * $dbu)}]
    set intrusions 0
    foreach inst $macros {
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] - $keep_x}]
        set y1 [expr {[$box yMin] - $keep_y}]
        set x2 [expr {[$box xMax] + $keep_x}]
        set y2 [expr {[$box yMax] + $keep_y}]
        foreach cell $cells {
            set other [$cell getBBox]
            if {[$other xMin] < $x2 && $x1 < [$other xMax] && [$other yMin] < $y2 && $y1 < [$other yMax]} {
                incr intrusions
                if {$intrusions <= 10} {
                    fail macro_keepout "[$cell getName] lies within the keep-out of [$inst getName]"
                }
            }
        }
    }
    if {$intrusions > 10} {
        fail macro_keepout "$intrusions cells in all lie within keep-outs"
    } elseif {!$intrusions} {
        pass macro_keepout "no cell within [dict get $target keepout_x] x [dict get $target keepout_y] um of a macro"
    }
}

# pins: on the target edges, on layers that run across the edge
# An edge of the outline that is not on its bounding box is a notch edge.
if {[dict exists $target pin_edges]} {
    set across {south VERTICAL north VERTICAL west HORIZONTAL east HORIZONTAL}
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edges {}
                foreach edge $die_edges {
                    lassign $edge x1 y1 x2 y2
                    if {$x1 == $x2} {
                        if {[$box xMin] > $x1 || [$box xMax] < $x1} continue
                        if {[$box yMax] <= min($y1, $y2) || [$box yMin] >= max($y1, $y2)} continue
                        lappend edges [expr {$x1 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : "notch"}]
                    } else {
                        if {[$box yMin] > $y1 || [$box yMax] < $y1} continue
                        if {[$box xMax] <= min($x1, $x2) || [$box xMin] >= max($x1, $x2)} continue
                        lappend edges [expr {$y1 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "notch"}]
                    }
                }
                set layer [$box getTechLayer]
                set right [expr {[llength $edges] == 1 && [lindex $edges 0] in [dict get $target pin_edges]}]
                if {$right} {
                    set right [expr {[$layer getDirection] eq [dict get $across [lindex $edges 0]]}]
                }
                if {!$right} {
                    incr wrong
                    if {$wrong <= 10} {
                        fail pin_edge "[$bterm getName] on [expr {[llength $edges] ? $edges : {no edge}}], [$layer getName]"
                    }
                }
            }
        }
    }
    set edge_names [join [dict get $target pin_edges] " and "]
    set edge_names "$edge_names edge[expr {[llength [dict get $target pin_edges]] > 1 ? "s" : ""}]"
    if {$wrong > 10} {
        fail pin_edge "$wrong pin shapes in all are off the $edge_names or on a layer along the edge"
    } elseif {!$wrong} {
        pass pin_edge "all signal pins on the $edge_names, on layers across them"
    }
}

# reserved tracks: narrow obstructions on the layer cover the target share of
# its tracks over the die's full height, and no supply wire on the layer
# comes within one spacing of them
if {[dict exists $target reserved_layer]} {
    set layer [[ord::get_db_tech] findLayer [dict get $target reserved_layer]]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set half_width [expr {[$layer getWidth] / 2}]
    set groups {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] ne $layer || [$box dx] > 16 * $pitch} continue
        lappend groups [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set first [lindex $tracks 0]
    set spans_of {}
    foreach group $groups {
        lassign $group x1 y1 x2 y2
        set low [expr {max(0, ($x1 + $half_width - $first + $pitch - 1) / $pitch)}]
        set high [expr {min([llength $tracks] - 1, ($x2 - $half_width - $first) / $pitch)}]
        for {set index $low} {$index <= $high} {incr index} {
            dict lappend spans_of $index [list $y1 $y2]
        }
    }
    set covered [dict size $spans_of]
    set short 0
    dict for {index spans} $spans_of {
        set x [lindex $tracks $index]
        set reach [$die yMin]
        foreach span [lsort -integer -index 0 $spans] {
            if {[lindex $span 0] > $reach} break
            set reach [expr {max($reach, [lindex $span 1])}]
        }
        if {$reach < [die_top $x]} {
            incr short
        }
    }
    set share [expr {100.0 * $covered / [llength $tracks]}]
    set text [format "%d obstructions hold %d of %d %s tracks (%.2f%%), the target is %.1f%%" [llength $groups] $covered \
        [llength $tracks] [$layer getName] $share [dict get $target reserved_share]]
    if {abs($share - [dict get $target reserved_share]) > [dict get $target reserved_tolerance]} {
        fail reserved_tracks $text
    } elseif {$short} {
        fail reserved_tracks "$short reserved tracks stop short of the die's top edge"
    } else {
        set clearance [$layer getSpacing]
        set close 0
        foreach net [$block getNets] {
            if {![$net isSpecial]} continue
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                    foreach group $groups {
                        lassign $group x1 y1 x2 y2
                        if {[$box xMin] < $x2 + $clearance && $x1 - $clearance < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                            incr close
                        }
                    }
                }
            }
        }
        if {$close} {
            fail reserved_tracks "$close supply wires come within one spacing of a reserved group"
        } else {
            pass reserved_tracks $text
        }
    }
}

# padding: one free site on each side of cells with five or more signal
# pins, scan flops and clock gates
set site_width [[lindex [[lindex [$block getRows] 0] getSite] 0] getWidth]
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
        set cell [get_lib_cells -quiet */[$master getName]]
        set gate [expr {$cell ne "" && [get_property [lindex $cell 0] is_clock_gate]}]
        if {$signal_pins >= 5 || $gate || [$master findMTerm SI] ne "NULL"} {
            dict set padded_masters [$master getName] 1
        }
    }
}
# Fill and decap of a routed level may stand in the free sites.
set rows {}
foreach inst $cells {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}
set crowded 0
set padded 0
dict for {y members} $rows {
    set members [lsort -integer -index 0 $members]
    set count [llength $members]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $members $i] x1 x2 inst
        if {![dict exists $padded_masters [[$inst getMaster] getName]]} continue
        incr padded
        set left_gap [expr {$i > 0 ? $x1 - [lindex $members $i-1 1] : $site_width}]
        set right_gap [expr {$i < $count - 1 ? [lindex $members $i+1 0] - $x2 : $site_width}]
        if {$left_gap < $site_width || $right_gap < $site_width} {
            incr crowded
            if {$crowded <= 10} {
                fail padding "[$inst getName] ([[$inst getMaster] getName]) has a neighbour closer than one site"
            }
        }
    }
}
if {$crowded > 10} {
    fail padding "$crowded of $padded padded cells in all have a neighbour closer than one site"
} elseif {!$crowded} {
    pass padding "$padded cells keep one site free on each side"
}

# scan: no plain flop, and every scan flop on one of the chains. After a
# metal-only change, a spare flop listed in SPARES_USED_<level> may stand on a
# chain behind a scan mux of spare gates; the other spare flops stay tied and
# open.
set plain {}
foreach cell [get_lib_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" */*] {
    dict set plain [get_name $cell] 1
}

# Repair may have put buffers or inverter pairs on a chain's nets, so each
# step of the trace goes through them to the next SI pin, macro pin or port.
set passing {}
foreach cell [get_lib_cells -filter "is_buffer == 1 || is_inverter == 1" */*] {
    dict set passing [get_name $cell] 1
}
set inverting {}
foreach cell [get_lib_cells -filter "is_inverter == 1" */*] {
    dict set inverting [get_name $cell] 1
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

# used spares
set used {}
set used_file [expr {[info exists ::env(SPARES_USED_$level)] ? $::env(SPARES_USED_$level) : ""}]
if {$used_file ne ""} {
    if {[catch {open $used_file} handle]} {
        fail scan_flops "the list of used spares $used_file cannot be read"
    } else {
        foreach name [split [read $handle] "\n"] {
            if {[string trim $name] ne ""} {
                dict set used [string trim $name] 1
            }
        }
        close $handle
    }
}

# scan_en's nets through buffers and inverters, each with its value in shift
set scan_enable {}
set bterm [$block findBTerm scan_en]
if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    set queue [list [list [$bterm getNet] 1]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        lassign [lindex $queue $i] net value
        if {[dict exists $scan_enable [$net getName]]} continue
        dict set scan_enable [$net getName] $value
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {![$iterm isInputSignal] || ![dict exists $passing $master]} continue
            foreach output [driven_nets [$iterm getInst]] {
                lappend queue [list $output [expr {$value ^ [dict exists $inverting $master]}]]
            }
        }
    }
}

# value of a Liberty function, for a dict of pin values
proc logic {function values} {
    set text [regsub -all {[A-Za-z_]\w*} $function {[dict get $values &]}]
    return [expr [subst [string map {* && & && + || | ||} $text]]]
}

proc output_function {iterm} {
    set pin [get_lib_pins -quiet */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]]
    return [expr {$pin eq "" ? "" : [get_property [lindex $pin 0] function]}]
}

# value of a net that a tie cell drives, or empty
proc tie_value {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [output_function $iterm] in {0 1}} {
            return [output_function $iterm]
        }
    }
    return ""
}

# The scan mux of a plain flop is the gate that drives its D, through buffers
# and inverters, with an input on a scan_en net and one other input, the scan
# data, that the output follows in shift mode and ignores in functional mode.
# Returns the gate and the scan data pin, or no gate and the reason.
proc scan_mux {flop} {
    set data [$flop findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        return [list "" "its D is open"]
    }
    set net [$data getNet]
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [list "" "nothing drives its D"]
        }
        set gate [$driver getInst]
        set master [[$gate getMaster] getName]
        if {![dict exists $::passing $master]} break
        set net ""
        foreach iterm [$gate getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return [list "" "[$gate getName] before its D has an open input"]
        }
    }

    # each input fixed in shift and functional mode, or free
    set fixed {}
    set free {}
    set selects 0
    foreach iterm [$gate getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        set input [$iterm getNet]
        if {$input ne "NULL" && [dict exists $::scan_enable [$input getName]]} {
            set value [dict get $::scan_enable [$input getName]]
            dict set fixed $pin [list $value [expr {!$value}]]
            incr selects
        } elseif {$input ne "NULL" && [set tie [tie_value $input]] ne ""} {
            dict set fixed $pin [list $tie $tie]
        } else {
            lappend free $pin
        }
    }
    if {!$selects} {
        return [list "" "[$gate getName] ($master) before its D has no input on a scan_en net"]
    }
    set function [output_function $driver]
    set scan_data {}
    foreach pin $free {
        set others [lsearch -all -inline -not -exact $free $pin]
        set follows 1
        set ignores 1
        for {set pattern 0} {$pattern < (1 << [llength $others])} {incr pattern} {
            foreach mode {0 1} {
                set values {}
                dict for {name pair} $fixed {
                    dict set values $name [lindex $pair $mode]
                }
                set bit 0
                foreach name $others {
                    dict set values $name [expr {($pattern >> $bit) & 1}]
                    incr bit
                }
                if {[catch {
                    set low [logic $function [dict replace $values $pin 0]]
                    set high [logic $function [dict replace $values $pin 1]]
                }]} {
                    return [list "" "the function of [$gate getName] ($master) cannot be read"]
                }
                if {$mode == 0 && $low == $high} {
                    set follows 0
                }
                if {$mode == 1 && $low != $high} {
                    set ignores 0
                }
            }
        }
        if {$follows && $ignores} {
            lappend scan_data $pin
        }
    }
    if {[llength $scan_data] != 1} {
        return [list "" "[$gate getName] ($master) before its D is no scan mux:\
            no input alone passes in shift mode and is cut off in functional mode"]
    }
    return [list $gate [lindex $scan_data 0]]
}

# A spare flop that no change took: every input on its cluster's ties, every
# output open.
proc unused_spare {inst} {
    if {![regexp {^(spare_c\d+)_\w+$} [$inst getName] -> cluster]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal]} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                return 0
            }
        } elseif {$net eq "NULL" || ![string match ${cluster}_?? [$net getName]]} {
            return 0
        }
    }
    return 1
}

set scan_flops 0
set plain_flops 0
set unused_spares 0
set muxed {}
set mux_inputs {}
foreach inst $cells {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
        continue
    }
    if {![dict exists $plain [$master getName]]} continue
    set problem "is a plain flop ([$master getName])"
    if {[dict exists $used $name]} {
        lassign [scan_mux $inst] gate detail
        if {$gate ne ""} {
            dict set muxed $name $inst
            dict set mux_inputs [list [$gate getName] $detail] $inst
            continue
        }
        set problem "is a listed spare flop ([$master getName]), but $detail"
    } elseif {[unused_spare $inst]} {
        incr unused_spares
        continue
    }
    incr plain_flops
    if {$plain_flops <= 10} {
        fail scan_flops "$name $problem"
    }
}
set scan_text "$scan_flops scan flops"
if {[dict size $muxed]} {
    append scan_text ", [join [dict keys $muxed] {, }] listed and behind a scan mux"
}
if {$unused_spares} {
    append scan_text ", $unused_spares unused spare flops tied and open"
}
if {![dict size $muxed] && !$unused_spares} {
    append scan_text ", no plain flop"
}
if {$plain_flops > 10} {
    fail scan_flops "$plain_flops plain flops in all"
} elseif {!$scan_flops} {
    fail scan_flops "no scan flop"
} elseif {!$plain_flops && ![dict size $muxed]} {
    pass scan_flops $scan_text
}

proc reach {net} {
    set flops {}
    set macro_pins {}
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                lappend macro_pins $iterm
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
            } elseif {[dict exists $::mux_inputs [list [$inst getName] [[$iterm getMTerm] getName]]]} {
                lappend flops [dict get $::mux_inputs [list [$inst getName] [[$iterm getMTerm] getName]]]
            } elseif {[dict exists $::passing [[$inst getMaster] getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                        lappend ports {*}[lmap bterm [[$out getNet] getBTerms] {$bterm getName}]
                    }
                }
            }
        }
    }
    return [list $flops $ports $macro_pins]
}

# clock of every register and macro, traced from the clock ports through
# buffers, inverters and the clock pins of clock gates
set gates {}
foreach cell [get_lib_cells -filter "is_clock_gate == 1" */*] {
    dict set gates [get_name $cell] 1
}
proc clocked_from {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        return {}
    }
    set found {}
    set visited {}
    set queue [list [$bterm getNet]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        if {[dict exists $visited $net]} continue
        dict set visited $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[dict exists $::passing $master]
                || ([dict exists $::gates $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                lappend queue {*}[driven_nets $inst]
            } else {
                lappend found $inst
            }
        }
    }
    return $found
}

# Registers whose D pin sees, through logic only, a register or macro of
# another clock or an asynchronous input: the first stages of synchronizers
# and the other crossings. A chain ending on one makes the scan output a
# second load of the crossing.
set sequential {}
foreach cell [get_lib_cells -filter "is_sequential == 1" */*] {
    dict set sequential [get_name $cell] 1
}
proc crossing_registers {clock_of async_inputs} {
    set starts {}
    dict for {inst clock} $clock_of {
        dict lappend starts $clock {*}[driven_nets $inst]
    }
    foreach port $async_inputs {
        set bterm [$::block findBTerm $port]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
            dict lappend starts "input $port" [$bterm getNet]
        }
    }
    set found {}
    dict for {start nets} $starts {
        set visited {}
        for {set i 0} {$i < [llength $nets]} {incr i} {
            set net [lindex $nets $i]
            if {[dict exists $visited $net]} continue
            dict set visited $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[dict exists $clock_of $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [dict get $clock_of $inst] ne $start} {
                        dict set found $inst 1
                    }
                } elseif {![$master isBlock] && ![dict exists $::sequential [$master getName]]} {
                    lappend nets {*}[driven_nets $inst]
                }
            }
        }
    }
    return $found
}

# scan chains of the level's own flops: each reaches its scan_out, holds
# flops of its own clock only, and does not end on a crossing register
if {[dict exists $target scan_chains]} {
    set clock_of {}
    foreach {clock chains} [dict get $target scan_chains] {
        foreach inst [clocked_from $clock] {
            dict set clock_of $inst $clock
        }
    }
    set async_inputs [expr {[dict exists $target async_inputs] ? [dict get $target async_inputs] : {}}]
    set crossings [crossing_registers $clock_of $async_inputs]
    set on_chain 0
    set mixed 0
    set bad_ends 0
    set chained {}
    foreach {clock chains} [dict get $target scan_chains] {
        foreach chain $chains {
            set input [$block findBTerm "scan_in\[$chain\]"]
            set output "scan_out\[$chain\]"
            if {$input eq "NULL" || [$input getNet] eq "NULL" || [$block findBTerm $output] eq "NULL"} {
                fail scan_chains "chain $chain has no scan_in or scan_out port"
                continue
            }
            set net [$input getNet]
            set members {}
            set seen {}
            set reached 0
            while 1 {
                lassign [reach $net] flops ports
                if {$output in $ports} {
                    set reached 1
                }
                if {[llength $flops] != 1} break
                set flop [lindex $flops 0]
                if {[dict exists $seen $flop]} break
                dict set seen $flop 1
                lappend members $flop
                dict set chained [$flop getName] 1
                set flop_output [$flop findITerm QN]
                if {$flop_output eq "NULL"} {
                    set flop_output [$flop findITerm Q]
                }
                if {$flop_output eq "NULL"} break
                set net [$flop_output getNet]
                if {$net eq "NULL"} break
            }
            set length [llength $members]
            if {!$reached} {
                fail scan_chains "chain $chain stops after $length flops without reaching $output"
            } else {
                pass scan_chains "chain $chain: $length flops on $clock"
            }
            incr on_chain $length

            set strangers {}
            foreach flop $members {
                if {![dict exists $clock_of $flop] || [dict get $clock_of $flop] ne $clock} {
                    lappend strangers [$flop getName]
                }
            }
            if {[llength $strangers]} {
                fail scan_clocks "chain $chain holds [llength $strangers] flops not clocked by $clock, such as [lindex $strangers 0]"
                incr mixed
            }
            if {$reached && $length && [dict exists $crossings [lindex $members end]]} {
                fail scan_chain_end "chain $chain ends on [[lindex $members end] getName], which takes data across clocks"
                incr bad_ends
            }
        }
    }
    set chained_flops [expr {$scan_flops + [dict size $muxed]}]
    if {$on_chain != $chained_flops} {
        fail scan_chains "$on_chain of $chained_flops scan flops are on the chains"
    }
    if {!$mixed} {
        pass scan_clocks "no chain mixes clocks"
    }
    if {!$bad_ends} {
        pass scan_chain_end "no chain ends on one of [dict size $crossings] crossing registers"
    }
}

# listed spare flops behind a scan mux: each on a chain
if {[dict size $muxed]} {
    set off_chain 0
    foreach name [dict keys $muxed] {
        if {![info exists chained] || ![dict exists $chained $name]} {
            fail scan_flops "$name is a listed spare flop behind a scan mux, but it is on no chain"
            incr off_chain
        }
    }
    if {!$off_chain && !$plain_flops && $scan_flops} {
        pass scan_flops $scan_text
    }
}

# chains through the macros: from scan_in to one scan_in pin of a macro, and
# from the same macro's scan_out pin to scan_out, with no flop of the level
if {[dict exists $target macro_chains]} {
    set broken 0
    foreach chain [dict get $target macro_chains] {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output "scan_out\[$chain\]"
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            fail macro_chains "chain $chain has no scan_in port"
            incr broken
            continue
        }
        lassign [reach [$input getNet]] flops ports macro_pins
        set pin_name [expr {[llength $macro_pins] == 1 ? [[[lindex $macro_pins 0] getMTerm] getName] : ""}]
        if {[llength $flops] || ![regexp {^scan_in\[(\d+)\]$} $pin_name -> index]} {
            fail macro_chains "scan_in\[$chain\] reaches [llength $macro_pins] macro pins and [llength $flops] flops, not one macro scan input"
            incr broken
            continue
        }
        set macro [[lindex $macro_pins 0] getInst]
        set macro_output [$macro findITerm "scan_out\[$index\]"]
        set reached 0
        if {$macro_output ne "NULL" && [$macro_output getNet] ne "NULL"} {
            lassign [reach [$macro_output getNet]] flops ports
            set reached [expr {$output in $ports && ![llength $flops]}]
        }
        if {!$reached} {
            fail macro_chains "[$macro getName]/scan_out\[$index\] does not reach $output alone"
            incr broken
        }
    }
    if {!$broken} {
        pass macro_chains "[llength [dict get $target macro_chains]] chains run through the macros"
    }
}

if {$failures} {
    puts "floorplan check of $level: $failures failures"
    exit 1
}
puts "floorplan check of $level: passed"
