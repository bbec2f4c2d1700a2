# Channel widths between the banks of the routed top
source [file join [file dirname [info script]] target_util.tcl]

set def $::env(CHANNELS_DEF)
set report_file $::env(CHANNELS_REPORT)
set limit 12.0
set bank_master ecmp_bank
set bank_count 8
# Gaps between a bank and the outline are listed for information. The
# specification exempts the south strip from the limit because the outline
# bounds it, and the same holds at the row ends and above the upper row. An
# edge named in CHANNELS_OUTLINE_EDGES (west, east, north, south or notch) is
# judged as well.
set judged_edges [expr {[info exists ::env(CHANNELS_OUTLINE_EDGES)] ? $::env(CHANNELS_OUTLINE_EDGES) : {}}]
# A gap to the outline wider than this is open floor, such as the hub's tile,
# and no channel.
set open_floor 24.0

require_files channels [concat $::env(TARGETS_LEFS) [list $def]]
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} {
        set box [$inst getBBox]
        lappend banks [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $banks] != $bank_count} {
    fail channel_width "[llength $banks] instances of $bank_master in $def, expected $bank_count"
    finish channels
}

# outline edges, each as {x1 y1 x2 y2 name}
set outline [[$block getDieAreaPolygon] getPoints]
set edges {}
foreach first $outline second [concat [lrange $outline 1 end] [lrange $outline 0 0]] {
    lassign $first x1 y1
    lassign $second x2 y2
    if {$x1 == $x2} {
        set name [expr {$x1 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : "notch"}]
    } else {
        set name [expr {$y1 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "notch"}]
    }
    lappend edges [list [expr {min($x1, $x2)}] [expr {min($y1, $y2)}] [expr {max($x1, $x2)}] [expr {max($y1, $y2)}] $name]
}

# From each side of each bank, the nearest bank or outline edge that faces it
# over part of its length.
proc overlaps {low1 high1 low2 high2} {
    return [expr {$low1 < $high2 && $low2 < $high1}]
}
set gaps {}
foreach bank $banks {
    lassign $bank name x1 y1 x2 y2
    foreach side {east north west south} {
        set nearest {}
        foreach other $banks {
            lassign $other other_name u1 v1 u2 v2
            if {$other_name eq $name} continue
            switch $side {
                east  {set ok [expr {$u1 >= $x2 && [overlaps $y1 $y2 $v1 $v2]}]; set gap [expr {$u1 - $x2}]}
                west  {set ok [expr {$u2 <= $x1 && [overlaps $y1 $y2 $v1 $v2]}]; set gap [expr {$x1 - $u2}]}
                north {set ok [expr {$v1 >= $y2 && [overlaps $x1 $x2 $u1 $u2]}]; set gap [expr {$v1 - $y2}]}
                south {set ok [expr {$v2 <= $y1 && [overlaps $x1 $x2 $u1 $u2]}]; set gap [expr {$y1 - $v2}]}
            }
            if {$ok && ($nearest eq "" || $gap < [lindex $nearest 0])} {
                set nearest [list $gap bank $other_name]
            }
        }
        foreach edge $edges {
            lassign $edge e1 f1 e2 f2 edge_name
            set vertical [expr {$e1 == $e2}]
            switch $side {
                east  {set ok [expr {$vertical && $e1 >= $x2 && [overlaps $y1 $y2 $f1 $f2]}]; set gap [expr {$e1 - $x2}]}
                west  {set ok [expr {$vertical && $e1 <= $x1 && [overlaps $y1 $y2 $f1 $f2]}]; set gap [expr {$x1 - $e1}]}
                north {set ok [expr {!$vertical && $f1 >= $y2 && [overlaps $x1 $x2 $e1 $e2]}]; set gap [expr {$f1 - $y2}]}
                south {set ok [expr {!$vertical && $f1 <= $y1 && [overlaps $x1 $x2 $e1 $e2]}]; set gap [expr {$y1 - $f1}]}
            }
            if {$ok && ($nearest eq "" || $gap < [lindex $nearest 0])} {
                set nearest [list $gap outline $edge_name]
            }
        }
        if {$nearest eq ""} {
            fail channel_width "$name faces nothing to the $side"
            continue
        }
        lassign $nearest gap kind other
        # each channel between two banks once, from its west or south bank
        if {$kind eq "bank" && $side in {west south}} continue
        if {$kind eq "outline" && $gap > round($open_floor * $dbu)} continue
        lappend gaps [list $name $side $kind $other $gap]
    }
}

set report [open $report_file w]
puts $report "Channels of the top from $def, limit [format %.1f $limit] um between banks"
puts $report ""
puts $report [format "%-8s %-6s %-8s %-8s %9s  %s" bank side facing name width_um judged]
set wide 0
set judged 0
set widest 0
foreach entry [lsort -index 0 -dictionary $gaps] {
    lassign $entry name side kind other gap
    set counted [expr {$kind eq "bank" || $other in $judged_edges}]
    puts $report [format "%-8s %-6s %-8s %-8s %9.3f  %s" $name $side $kind $other [microns $gap] \
        [expr {$counted ? "yes" : "no"}]]
    if {!$counted} continue
    incr judged
    set widest [expr {max($widest, $gap)}]
    if {$gap > round($limit * $dbu)} {
        incr wide
        fail channel_width [format "%s to %s (%s): %.3f um, the limit is %.1f um" $name $other $side [microns $gap] $limit]
    }
}
close $report

if {!$judged} {
    fail channel_width "no channel found between the banks"
} elseif {!$wide} {
    pass channel_width [format "%d channels, the widest %.3f um, the limit is %.1f um" $judged [microns $widest] $limit]
}
puts "report: $report_file"
finish channels
