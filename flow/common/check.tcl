# Checks of a placed level: constraints that match nothing, unconstrained
# endpoints, illegal or overlapping macros and unconnected supply pins.
# Every failed rule prints a FAIL line, and the run exits 1 at the end.
source flow/common/util.tcl

set stage $::env(FLOW_STAGE)
set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}

read_libraries
read_db $build/$stage.odb
source $platform/setRC.tcl
source $level_dir/layers.tcl

# constraints that match nothing
# While the SDC is read, each query that finds no object is recorded.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query check_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [uplevel 1 [list check_QUERY {*}$args]]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query {}
    rename check_$query $query
}
foreach query $empty_queries {
    fail sdc_match "$query matches nothing"
}

# unconstrained endpoints and unclocked registers
# check_setup also lists an endpoint whose only paths are timed by a path
# delay bound, such as a reset synchronizer's input under set_max_delay.
# Such an endpoint counts as constrained when a timed path reaches it.
tee -variable setup_report -quiet {check_setup -verbose -unconstrained_endpoints -no_clock}
set section ""
set unconstrained {}
set bounded 0
foreach line [split $setup_report "\n"] {
    if {[regexp {[Ww]arning} $line]} {
        if {[string match "*unconstrained endpoint*" $line]} {
            set section endpoints
        } else {
            set section other
            fail constrained [string trim $line]
        }
    } elseif {$section eq "endpoints" && [string trim $line] ne ""} {
        set name [string map {\[ \\[ \] \\]} [string trim $line]]
        set endpoint [expr {[string first / $name] >= 0 ? [get_pins -quiet $name] : [get_ports -quiet $name]}]
        if {[llength $endpoint] && [llength [find_timing_paths -to $endpoint]]} {
            incr bounded
        } else {
            lappend unconstrained [string trim $line]
        }
    }
}
if {[llength $unconstrained]} {
    fail constrained "[llength $unconstrained] unconstrained endpoints, such as [join [lrange $unconstrained 0 4] {, }]"
}
if {$bounded} {
    puts "constrained: $bounded endpoints are timed by path delay bounds only"
}

# macros
set block [ord::get_db_block]

# A macro must lie inside the core's box and inside the die's outline,
# which may have a notch that the core's box covers. A point on the outline
# counts as inside, and the corners of a box suffice for an L.
proc inside_outline {x y points} {
    set crossings 0
    foreach first $points second [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lassign $first x1 y1
        lassign $second x2 y2
        if {min($x1, $x2) <= $x && $x <= max($x1, $x2) && min($y1, $y2) <= $y && $y <= max($y1, $y2)} {
            return 1
        }
        if {$x1 == $x2 && $x1 > $x && min($y1, $y2) <= $y && $y < max($y1, $y2)} {
            incr crossings
        }
    }
    return [expr {$crossings % 2}]
}
set core [$block getCoreArea]
set die_outline [[$block getDieAreaPolygon] getPoints]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail macro_placed "$name is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    set edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set corners [list [$box xMin] [$box yMin] [$box xMin] [$box yMax] [$box xMax] [$box yMin] [$box xMax] [$box yMax]]
    set outside [lmap {x y} $corners {expr {[inside_outline $x $y $die_outline] ? [continue] : 1}}]
    if {[llength $outside] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail macro_inside "$name lies outside the core"
    }
    if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
        fail macro_grid "$name is off the manufacturing grid"
    }
    set orient [$inst getOrient]
    set symmetry [expr {([$master getSymmetryX] ? 1 : 0) + ([$master getSymmetryY] ? 2 : 0)}]
    set allowed [dict get {0 {R0} 1 {R0 MX} 2 {R0 MY} 3 {R0 MX MY R180}} $symmetry]
    if {[$master getSymmetryR90]} {
        lappend allowed R90 R270 MXR90 MYR90
    }
    if {$orient ni $allowed} {
        fail macro_orientation "$name is $orient, which its symmetry does not allow"
    }
    lappend macros [list $name {*}$edges]
}
foreach first $macros {
    foreach second $macros {
        lassign $first name1 x1 y1 x2 y2
        lassign $second name2 u1 v1 u2 v2
        if {[string compare $name1 $name2] >= 0} continue
        if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
            fail macro_overlap "$name1 overlaps $name2"
        }
    }
}
if {![llength $macros]} {
    fail macro_placed "no macro found"
}

# supply pins
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_pins
            if {$open_pins <= 20} {
                fail supply_pin "[$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
if {$open_pins > 20} {
    fail supply_pin "$open_pins supply pins in all are on no supply net"
}
source_supply_rc
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail supply_grid "$net: $message"
    }
}

if {$failures} {
    puts "check of $level at $stage: $failures failures"
    exit 1
}
puts "check of $level at $stage: passed"
