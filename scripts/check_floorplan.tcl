# Floorplan and scan targets of a placed level, and its layer settings.
# Each rule that fails prints a FAIL line; the run exits 1 if any did.

set level $::env(FLOW_LEVEL)
set database $::env(FLOW_CHECK_DB)
set settings $::env(FLOW_CHECK_SETTINGS)

# targets
set targets {
    ecmp_bank {
        utilization 54.0 utilization_tolerance 1.0
        keepout_x 1.08 keepout_y 0.54
        pin_edges {south}
        signal_top M6 clock_layers {M5 M6}
        scan_chains 2
    }
    ecmp_resolver {
        signal_top M7 clock_layers {M5 M7}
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

# macro orientation: the signal pins face the middle of the core
set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
set turned 0
foreach inst $macros {
    set box [$inst getBBox]
    set pin_x {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set pin [$iterm getBBox]
        lappend pin_x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
    }
    if {![llength $pin_x]} continue
    set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
    set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set facing [expr {($mean - $center) * ($middle - $center) > 0}]
    if {!$facing} {
        fail macro_orientation "[$inst getName] ([$inst getOrient]) turns its pins away from the logic"
        incr turned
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

# pins: on the target edges, on vertical layers
if {[dict exists $target pin_edges]} {
    set wrong 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set edges {}
                if {[$box yMin] <= [$die yMin]} { lappend edges south }
                if {[$box yMax] >= [$die yMax]} { lappend edges north }
                if {[$box xMin] <= [$die xMin]} { lappend edges west }
                if {[$box xMax] >= [$die xMax]} { lappend edges east }
                set layer [$box getTechLayer]
                set on_edge [expr {[llength $edges] && [lindex $edges 0] in [dict get $target pin_edges]}]
                if {!$on_edge || [$layer getDirection] ne "VERTICAL"} {
                    incr wrong
                    if {$wrong <= 10} {
                        fail pin_edge "[$bterm getName] on [expr {[llength $edges] ? $edges : {no edge}}], [$layer getName]"
                    }
                }
            }
        }
    }
    if {$wrong > 10} {
        fail pin_edge "$wrong pin shapes in all are off the [dict get $target pin_edges] edge or on a horizontal layer"
    } elseif {!$wrong} {
        pass pin_edge "all signal pins on the [dict get $target pin_edges] edge, vertical layers"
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
set rows {}
foreach inst $cells {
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

# scan: no plain flop, and every scan flop on one of the chains
set plain {}
foreach cell [get_lib_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" */*] {
    dict set plain [get_name $cell] 1
}
set scan_flops 0
set plain_flops 0
foreach inst $cells {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL"} {
        incr scan_flops
    } elseif {[dict exists $plain [$master getName]]} {
        incr plain_flops
        if {$plain_flops <= 10} {
            fail scan_flops "[$inst getName] is a plain flop ([$master getName])"
        }
    }
}
if {$plain_flops > 10} {
    fail scan_flops "$plain_flops plain flops in all"
} elseif {!$scan_flops} {
    fail scan_flops "no scan flop"
} elseif {!$plain_flops} {
    pass scan_flops "$scan_flops scan flops, no plain flop"
}

# Repair may have put buffers or inverter pairs on a chain's nets, so each
# step of the trace goes through them to the next SI pin or port.
set passing {}
foreach cell [get_lib_cells -filter "is_buffer == 1 || is_inverter == 1" */*] {
    dict set passing [get_name $cell] 1
}
proc reach {net} {
    set flops {}
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend flops $inst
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
    return [list $flops $ports]
}

if {[dict exists $target scan_chains]} {
    set chains [dict get $target scan_chains]
    set on_chain 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set input [$block findBTerm "scan_in\[$chain\]"]
        set output "scan_out\[$chain\]"
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [$block findBTerm $output] eq "NULL"} {
            fail scan_chains "chain $chain has no scan_in or scan_out port"
            continue
        }
        set net [$input getNet]
        set length 0
        set seen {}
        set reached 0
        while 1 {
            lassign [reach $net] flops ports
            if {$output in $ports} {
                set reached 1
            }
            if {[llength $flops] != 1} break
            set flop [lindex $flops 0]
            if {[dict exists $seen [$flop getName]]} break
            dict set seen [$flop getName] 1
            incr length
            set net [[$flop findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        if {!$reached} {
            fail scan_chains "chain $chain stops after $length flops without reaching $output"
        } else {
            pass scan_chains "chain $chain: $length flops"
        }
        incr on_chain $length
    }
    if {$on_chain != $scan_flops} {
        fail scan_chains "$on_chain of $scan_flops scan flops are on the chains"
    }
}

if {$failures} {
    puts "floorplan check of $level: $failures failures"
    exit 1
}
puts "floorplan check of $level: passed"
