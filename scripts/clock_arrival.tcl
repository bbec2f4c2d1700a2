# Clock arrival at the registers of a routed level at one corner, for the
# integration notes: the mean, earliest and latest register of each clock,
# the registers on port paths, and the arrival at each bank's clock pin.
# A register's arrival is the middle of its early and late arrival, which is
# how the mode constraints' port-budget procedures count the mean clock
# arrival; they are read from the constraints' own sourced file.
# env: ARRIVAL_LEVEL, ARRIVAL_CORNER, ARRIVAL_DEF, ARRIVAL_SPEF, ARRIVAL_SDC,
#      ARRIVAL_LEFS, ARRIVAL_LIBS, ARRIVAL_REPORT, PLATFORM_DIR; optional
#      ARRIVAL_WATCH (registers held within ARRIVAL_LIMIT ps of the mean) and
#      ARRIVAL_PORTS (input ports whose paths' slack is listed)
foreach name {ARRIVAL_LEVEL ARRIVAL_CORNER ARRIVAL_DEF ARRIVAL_SPEF ARRIVAL_SDC ARRIVAL_LEFS ARRIVAL_LIBS ARRIVAL_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { puts "FAIL clock arrival: $name is not set"; exit 1 }
}
foreach file [concat $::env(ARRIVAL_DEF) $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC) $::env(ARRIVAL_LEFS) $::env(ARRIVAL_LIBS)] {
    if {![file exists $file]} { puts "FAIL clock arrival: no $file"; exit 1 }
}
set level $::env(ARRIVAL_LEVEL)
set corner $::env(ARRIVAL_CORNER)

foreach lef $::env(ARRIVAL_LEFS) { read_lef $lef }
foreach lib $::env(ARRIVAL_LIBS) { read_liberty $lib }
read_def $::env(ARRIVAL_DEF)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ARRIVAL_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]

if {[namespace which ::clock_arrival::latencies] eq ""} {
    puts "FAIL clock arrival: the constraints define no clock-arrival procedures"
    exit 1
}
set found [::clock_arrival::latencies [::clock_arrival::macros]]
if {[dict size $found] == 0} { puts "FAIL clock arrival: no clocked register in $level"; exit 1 }

# registers on port paths; the clock ports, the test ports held constant and
# the supplies are left out
set port_regs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk pclk scan_en test_mode VDD VSS}} continue
    if {[get_property $port direction] eq "input"} {
        set cells [get_fanout -from $port -flat -endpoints_only -only_cells]
    } else {
        set cells [get_fanin -to $port -flat -startpoints_only -only_cells]
    }
    foreach cell $cells { dict set port_regs [get_full_name $cell] 1 }
}

set out [open $::env(ARRIVAL_REPORT) w]
proc ps {t} { format %.1f [expr {$t * 1e12}] }
dict for {clock pins} $found {
    set times {}
    set port_times {}
    dict for {pin corners} $pins {
        set t [lindex [dict values $corners] 0]
        lappend times $t
        if {[dict exists $port_regs [get_full_name [$pin instance]]]} {
            lappend port_times [list $t [get_full_name [$pin instance]]]
        }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set line "RESULT $level $corner $clock registers [llength $times] mean [ps $mean] min [ps [tcl::mathfunc::min {*}$times]] max [ps [tcl::mathfunc::max {*}$times]] ps"
    if {[llength $port_times] > 0} {
        set worst ""
        set dev -1
        foreach pair $port_times {
            lassign $pair t inst
            if {abs($t - $mean) > $dev} { set dev [expr {abs($t - $mean)}]; set worst $inst }
        }
        set port_only [lmap p $port_times {lindex $p 0}]
        append line "; port registers [llength $port_times] from [ps [tcl::mathfunc::min {*}$port_only]] to [ps [tcl::mathfunc::max {*}$port_only]] ps, farthest from the mean [ps $dev] ps ($worst)"
    }
    puts $line
    puts $out $line
}
foreach pin [get_pins -quiet u_bank*/clk] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise] {
        set line "PIN $level $corner [get_full_name $pin] $clock [ps [lindex [dict values $corners] 0]] ps"
        puts $line
        puts $out $line
    }
}
# registers under watch, such as those of a metal-only change
set failed 0
if {[info exists ::env(ARRIVAL_WATCH)] && $::env(ARRIVAL_WATCH) ne ""} {
    set limit $::env(ARRIVAL_LIMIT)
    dict for {clock pins} $found {
        set times [lmap corners [dict values $pins] {lindex [dict values $corners] 0}]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict for {pin corners} $pins {
            set inst [get_full_name [$pin instance]]
            if {$inst ni $::env(ARRIVAL_WATCH)} continue
            set t [lindex [dict values $corners] 0]
            set line "WATCH $level $corner $inst $clock [ps $t] ps, [ps [expr {$t - $mean}]] ps from the mean [ps $mean] ps"
            puts $out $line
            if {abs($t - $mean) * 1e12 > $limit} {
                puts "FAIL arrival: $line, over $limit ps"
                set failed 1
            } else {
                puts "PASS arrival: $line"
            }
        }
    }
}
if {[info exists ::env(ARRIVAL_PORTS)]} {
    foreach port $::env(ARRIVAL_PORTS) {
        foreach {delay kind} {max setup min hold} {
            set path [lindex [find_timing_paths -from [get_ports $port] -path_delay $delay] 0]
            if {$path eq ""} { puts "FAIL arrival: no timed path from $port"; set failed 1; continue }
            set slack [format %.1f [get_property $path slack]]
            set line "PORT $level $corner $port $kind slack $slack ps to [get_full_name [get_property $path endpoint]]"
            puts $line
            puts $out $line
        }
    }
}
close $out
exit $failed
