# Spare cells of a routed level: count by type, each cluster's place, the
# farthest register from a spare of each type, and that every spare's inputs
# are tied and its outputs open. After a metal-only change, the spares that
# it took are listed in SPARES_USED_<level>, one name a line: each must have
# left its ties, and the others must still be tied and open. Each rule prints
# PASS or FAIL, and the script exits 1 on any failure.
source [file join [file dirname [info script]] target_util.tcl]
source flow/common/spare_mix.tcl

set level $::env(SPARES_LEVEL)
set def $::env(SPARES_DEF)
set report_file $::env(SPARES_REPORT)

# targets of the specification (Floorplan, Spare cells): clusters per level
# and the farthest register from the nearest spare of each type, Manhattan,
# between cell centres
set targets {
    ecmp_bank {clusters 20 reach 40.0 zones {}}
    ecmp_resolver {clusters 25 reach 60.0 zones flow/top/spares.tcl}
}
set target [dict get $targets $level]
# A tie cell stands within this reach of every pin that it drives, and a
# cluster's cells within this span of each other, in um.
set tie_reach 10.0
set cluster_span 16.0
set listed 10

set used_file [expr {[info exists ::env(SPARES_USED_$level)] ? $::env(SPARES_USED_$level) : ""}]
require_files "spare cells of $level" [concat $::env(TARGETS_LEFS) $::env(RULES_LIBS) [list $def] \
    [expr {$used_file ne "" ? [list $used_file] : {}}]]
set used {}
if {$used_file ne ""} {
    set handle [open $used_file]
    foreach name [split [read $handle] "\n"] {
        if {[string trim $name] ne ""} {
            dict set used [string trim $name] 1
        }
    }
    close $handle
}
foreach lib $::env(RULES_LIBS) {
    read_liberty $lib
}
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]

set report [open $report_file w]
proc say {text} {
    puts $text
    puts $::report $text
}
# each rule's misses, listed up to a limit, then one verdict
set misses {}
proc miss {rule text} {
    dict lappend ::misses $rule $text
}
proc verdict {rule text} {
    set found [expr {[dict exists $::misses $rule] ? [dict get $::misses $rule] : {}}]
    if {[llength $found]} {
        foreach line [lrange $found 0 [expr {$::listed - 1}]] {
            puts $::report "  $rule: $line"
        }
        fail $rule "$::level: [llength $found] misses, first: [lindex $found 0]"
        puts $::report "FAIL $rule: $::level: [llength $found] misses"
    } else {
        pass $rule "$::level: $text"
        puts $::report "PASS $rule: $::level: $text"
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the expected mix: kind -> master and tie net
set mix {}
foreach {kind master tie} $spare_mix {
    dict set mix $kind [list $master $tie]
}
foreach {kind master pin tie} $spare_ties {
    dict set mix $kind [list $master tie]
}

# spares by cluster, and the level's other standard cells
set clusters {}
set own_cells 0
set registers {}
set sequential {}
foreach cell [get_lib_cells -filter "is_sequential == 1 && is_clock_gate == 0 && is_macro == 0" */*] {
    dict set sequential [get_name $cell] 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[regexp {^(spare_c\d+)_(\w+)$} $name -> cluster kind]} {
        dict set clusters $cluster $kind $inst
        if {[dict exists $used $name] && [dict exists $sequential [$master getName]]} {
            lappend registers [centre $inst]
        }
        continue
    }
    if {[string match spare_* $name]} {
        miss spare_count "$name is named as a spare but is no cluster's cell"
        continue
    }
    if {[$master isBlock] || [is_spacer $master] || [is_tap $master] || [string match DECAP* [$master getName]]} continue
    incr own_cells
    if {[dict exists $sequential [$master getName]]} {
        lappend registers [centre $inst]
    }
}

# count by type, and each cluster complete with the right masters
set by_master {}
set spares 0
set ties 0
foreach cluster [lsort [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    foreach kind [dict keys $mix] {
        if {![dict exists $cells $kind]} {
            miss spare_count "$cluster has no $kind"
        }
    }
    dict for {kind inst} $cells {
        set master [[$inst getMaster] getName]
        if {![dict exists $mix $kind]} {
            miss spare_count "$cluster has an unknown kind $kind ($master)"
            continue
        }
        if {$master ne [lindex [dict get $mix $kind] 0]} {
            miss spare_count "[$inst getName] is $master, not [lindex [dict get $mix $kind] 0]"
        }
        dict incr by_master $master
        if {[lindex [dict get $mix $kind] 1] eq "tie"} {
            incr ties
        } else {
            incr spares
        }
    }
}
set expected [dict get $target clusters]
if {[dict size $clusters] != $expected} {
    miss spare_count "[dict size $clusters] clusters, where the specification has $expected"
}
say "spare cells of $level: $spares spares and $ties tie cells in [dict size $clusters] clusters"
say [format "  %.2f%% of the level's other %d standard cells (fill, decap and taps not counted)" \
    [expr {100.0 * $spares / max(1, $own_cells)}] $own_cells]
foreach master [lsort [dict keys $by_master]] {
    say [format "  %-24s %4d" $master [dict get $by_master $master]]
}
verdict spare_count "$spares spares and $ties tie cells in [dict size $clusters] complete clusters"

# places: every spare placed, each cluster within its span, none in a
# blocked zone. The zones come from the level's spare-cell settings, the same
# definition that the flow's stage uses, so a zone drawn in the wrong place
# there would not be seen here; the zones' corners are printed by the stage.
set zones {}
if {[dict get $target zones] ne ""} {
    source [dict get $target zones]
    set zones [spare_blocked_zones $block]
}
say "clusters (centre and extent, um):"
foreach cluster [lsort [dict keys $clusters]] {
    set x1 1e9; set y1 1e9; set x2 -1e9; set y2 -1e9
    dict for {kind inst} [dict get $clusters $cluster] {
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
            miss spare_places "[$inst getName] is not placed"
            continue
        }
        set box [$inst getBBox]
        set x1 [expr {min($x1, [$box xMin] / double($dbu))}]
        set y1 [expr {min($y1, [$box yMin] / double($dbu))}]
        set x2 [expr {max($x2, [$box xMax] / double($dbu))}]
        set y2 [expr {max($y2, [$box yMax] / double($dbu))}]
        foreach zone $zones {
            lassign $zone zone_name zx1 zy1 zx2 zy2
            if {[$box xMax] / double($dbu) > $zx1 && [$box xMin] / double($dbu) < $zx2 &&
                [$box yMax] / double($dbu) > $zy1 && [$box yMin] / double($dbu) < $zy2} {
                miss spare_places "[$inst getName] lies in the blocked zone $zone_name"
            }
        }
    }
    if {$x2 < $x1} continue
    say [format "  %s  (%.2f %.2f)  %.2f x %.2f" $cluster [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] \
        [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    if {$x2 - $x1 > $cluster_span || $y2 - $y1 > $cluster_span} {
        miss spare_places [format "%s spreads over %.2f x %.2f um" $cluster [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    }
}
verdict spare_places "every spare placed, clusters within $cluster_span um, [llength $zones] blocked zones clear"

set tie_nets {}
# ties: every input on its cluster's tie net of the right level, the net
# driven by that tie cell alone, within reach, and holding no pin outside
# the cluster; every output open; no pin on a clock net
foreach cluster [lsort [dict keys $clusters]] {
    set cells [dict get $clusters $cluster]
    foreach {kind master pin suffix} $spare_ties {
        if {![dict exists $cells $kind]} continue
        set tie [dict get $cells $kind]
        set net [[$tie findITerm $pin] getNet]
        if {$net eq "NULL"} {
            miss spare_ties "[$tie getName] drives no net"
            continue
        }
        foreach iterm [$net getITerms] {
            set other [$iterm getInst]
            if {![string match ${cluster}_* [$other getName]]} {
                miss spare_ties "[$net getName] reaches [$other getName], outside $cluster"
            }
        }
        if {[llength [$net getBTerms]]} {
            miss spare_ties "[$net getName] reaches a port"
        }
        dict set tie_nets $cluster $suffix [list $net $tie]
    }
    dict for {kind inst} $cells {
        if {[dict exists $used [$inst getName]]} continue
        set tie [lindex [dict get $mix $kind] 1]
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            set pin_name "[$inst getName]/[$mterm getName]"
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                miss spare_ties "$pin_name is on the clock net [$net getName]"
            }
            if {[$iterm isOutputSignal]} {
                if {$tie eq "tie"} continue
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    miss spare_outputs "$pin_name drives [$net getName]"
                }
                continue
            }
            if {$tie eq "tie"} continue
            if {$net eq "NULL"} {
                miss spare_ties "$pin_name is floating"
                continue
            }
            if {![dict exists $tie_nets $cluster $tie]} {
                miss spare_ties "$pin_name: $cluster has no $tie tie net"
                continue
            }
            lassign [dict get $tie_nets $cluster $tie] tie_net tie_cell
            if {[$net getName] ne [$tie_net getName]} {
                miss spare_ties "$pin_name is on [$net getName], not [$tie_net getName]"
                continue
            }
            lassign [centre $inst] px py
            lassign [centre $tie_cell] tx ty
            if {abs($px - $tx) + abs($py - $ty) > $tie_reach} {
                miss spare_ties [format "%s is %.2f um from its tie cell" $pin_name [expr {abs($px - $tx) + abs($py - $ty)}]]
            }
        }
    }
}
set unused_text [expr {[dict size $used] ? "unused " : ""}]
verdict spare_ties "every ${unused_text}spare input on its cluster's tie net within $tie_reach um, no clock pin"
verdict spare_outputs "every ${unused_text}spare output open"

# used spares: each has left its ties and drives a load
if {$used_file ne ""} {
    say "spares in use, from $used_file:"
    foreach name [dict keys $used] {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![regexp {^(spare_c\d+)_(\w+)$} $name -> cluster kind] || ![dict exists $mix $kind]} {
            miss spare_used "$name is listed, but $level has no such spare"
            continue
        }
        if {[lindex [dict get $mix $kind] 1] eq "tie"} {
            miss spare_used "$name is listed, but it is a tie cell"
            continue
        }
        set pins {}
        set tied 1
        set loads 0
        foreach group {data clock output} {
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set role [expr {[$iterm isOutputSignal] ? "output" : [$mterm getSigType] eq "CLOCK" ? "clock" : "data"}]
                if {$role ne $group} continue
                set net [$iterm getNet]
                set net_name [expr {$net eq "NULL" ? "open" : [string map {\\ {}} [$net getName]]}]
                lappend pins "[$mterm getName]=$net_name"
                if {$role eq "output"} {
                    if {$net ne "NULL"} {
                        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
                    }
                } elseif {$net eq "NULL"} {
                    miss spare_used "$name/[$mterm getName] is floating"
                } elseif {![string match ${cluster}_?? [$net getName]]} {
                    set tied 0
                }
            }
        }
        say "  $name [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}] [join $pins]"
        if {$tied} {
            miss spare_used "$name is listed, but every input is still on its cluster's ties"
        } elseif {!$loads} {
            miss spare_used "$name is listed, but its output drives nothing"
        }
    }
    verdict spare_used "[dict size $used] listed spares in use, every one off its ties and driving a load"
}

# reach: the farthest register from the nearest spare of each type
set reach_limit [dict get $target reach]
if {![llength $registers]} {
    miss spare_reach "no register found"
}
set types {}
dict for {cluster cells} $clusters {
    dict for {kind inst} $cells {
        if {[lindex [dict get $mix $kind] 1] eq "tie" || [dict exists $used [$inst getName]]} continue
        dict lappend types [[$inst getMaster] getName] [centre $inst]
    }
}
foreach {kind master tie} $spare_mix {
    if {![dict exists $types $master]} {
        miss spare_reach "no ${unused_text}spare $master"
    }
}
say "farthest register from the nearest ${unused_text}spare of each type (um, Manhattan; limit $reach_limit):"
foreach master [lsort [dict keys $types]] {
    set places [dict get $types $master]
    set worst 0.0
    set worst_at {}
    foreach register $registers {
        lassign $register rx ry
        set nearest 1e9
        foreach place $places {
            lassign $place sx sy
            set distance [expr {abs($rx - $sx) + abs($ry - $sy)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        if {$nearest > $worst} {
            set worst $nearest
            set worst_at $register
        }
    }
    say [format "  %-24s %6.2f  register at (%.2f %.2f)" $master $worst {*}$worst_at]
    if {$worst > $reach_limit} {
        miss spare_reach [format "a register at (%.2f %.2f) is %.2f um from the nearest %s" {*}$worst_at $worst $master]
    }
}
set nearest_text [expr {[dict size $used] ? "an unused spare" : "a spare"}]
verdict spare_reach "every register within $reach_limit um of $nearest_text of each type ([llength $registers] registers)"

close $report
finish "spare cells of $level"
