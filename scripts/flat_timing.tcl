# Flat timing of the top with every bank's netlist and parasitics, one mode
# and one corner a session: setup, hold and the core clock's skew.

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set checks $::env(FLAT_CHECKS)
set reports $::env(FLAT_REPORTS)
set skew_limit 100.0
set hold_margin 6.0
set bank_master ecmp_bank
set bank_clock clk
set bank_count 8

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "PASS $rule: $text"
}
proc finish {} {
    if {$::failures} {
        puts "flat timing, $::mode mode at $::corner: $::failures failures"
        exit 1
    }
    puts "flat timing, $::mode mode at $::corner: passed"
    exit 0
}

# inputs
set inputs [list FLAT_TOP_NETLIST FLAT_BANK_NETLIST FLAT_TOP_SPEF FLAT_BANK_SPEF FLAT_SDC FLAT_BANK_SDC]
set missing 0
foreach name $inputs {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        fail inputs "$name: [expr {[info exists ::env($name)] ? $::env($name) : {not set}}] cannot be read"
        incr missing
    }
}
foreach file [concat $::env(FLAT_LEFS) $::env(FLAT_LIBS)] {
    if {![file readable $file]} {
        fail inputs "$file cannot be read"
        incr missing
    }
}
if {$missing} {
    finish
}
file mkdir $reports
set stem $reports/flat_${mode}_$corner

# design
foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
}
foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
}
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_BANK_NETLIST)
link_design -hier ecmp_resolver

# Every cell with signal pins needs a timing view. Fill, tap and decap cells
# have none and carry no signal.
set block [ord::get_db_block]
set checked {}
set no_view {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[dict exists $checked [$master getName]]} continue
    dict set checked [$master getName] 1
    set signal 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            set signal 1
        }
    }
    if {$signal && ![llength [get_lib_cells -quiet */[$master getName]]]} {
        dict set no_view [$master getName] [$inst getName]
    }
}
dict for {master inst} $no_view {
    fail inputs "$master ($inst) has no timing view at $corner"
}

# Linking keeps each bank as a module instance, its module renamed after the
# instance when there are several.
set banks {}
foreach instance [$block getModInsts] {
    set module [[$instance getMaster] getName]
    if {$module eq $bank_master || $module eq "${bank_master}_[$instance getName]"} {
        lappend banks [$instance getName]
    }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != $bank_count} {
    fail inputs "[llength $banks] instances of $bank_master linked from its netlist, expected $bank_count"
}

# constraints and parasitics
# The top's parasitics, then the bank's under each instance. With the trees
# built, the port delays count from the mean clock arrival at the top's
# registers, so the constraints are read again once the clocks are
# propagated. The banks' registers stay out of that mean, as they do when the
# top is timed alone: the first cell on each bank's clock is disabled while
# the constraints are read.
read_sdc $::env(FLAT_SDC)
read_spef $::env(FLAT_TOP_SPEF)
foreach bank $banks {
    read_spef -path $bank $::env(FLAT_BANK_SPEF)
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
    set clock_roots {}
    foreach bank $banks {
        set net [get_nets -quiet $bank/$bank_clock]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} {
            fail inputs "$bank/$bank_clock drives no cell"
            continue
        }
        lappend clock_roots {*}[get_cells -of_objects $loads]
    }
    set_disable_timing $clock_roots
    set ::clock_tree_built 1
    read_sdc $::env(FLAT_SDC)
    unset_disable_timing $clock_roots
    set_propagated_clock [all_clocks]
} else {
    puts "note: ideal clocks, for a design without clock trees"
}

# The memories have a typical view only. Their derates are the bank's own
# constraints, which a flat run reads in no other way.
set memory_derates 0
set handle [open $::env(FLAT_BANK_SDC)]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
        eval $line
        incr memory_derates
    }
}
close $handle
if {!$memory_derates} {
    fail inputs "no memory derate in $::env(FLAT_BANK_SDC)"
}

# A driver without parasitics whose net has loads leaves a hole in the
# timing. Drivers of nets without loads, such as unused memory outputs, and
# tie cells are left out of the count, and so are clock nets under ideal
# clocks, which placement estimates leave without parasitics.
proc is_constant {pin} {
    set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    set lib_pin [get_lib_pins -quiet [get_name $lib_cell]/[get_property $pin lib_pin_name]]
    return [expr {[llength $lib_pin] && [get_property $lib_pin function] in {0 1}}]
}
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
set section ""
set holes {}
set counted 0
foreach line [split $annotation "\n"] {
    set line [string trim $line]
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
        set section unannotated
        incr counted
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
        set section partial
        incr counted
    } elseif {$line ne "" && $section ne ""} {
        set pin [get_pins -quiet $line]
        set port [expr {[llength $pin] ? 0 : 1}]
        if {$port} {
            set pin [get_ports -quiet $line]
        }
        if {![llength $pin]} {
            fail parasitics "cannot find the unannotated driver $line"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || (!$port && [is_constant $pin])} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} continue
        if {$::env(FLAT_CLOCKS) ne "propagated" && [llength [get_pins -quiet -of_objects $net -filter "is_clock == 1"]]} continue
        lappend holes "$line ($section)"
    }
}
if {$counted != 2} {
    fail parasitics "the annotation report has no count of unannotated drivers"
} elseif {[llength $holes]} {
    fail parasitics "[llength $holes] drivers with loads have no parasitics or only part, such as [join [lrange $holes 0 4] {, }]"
} else {
    pass parasitics "every driver with loads is annotated ([llength $banks] bank instances)"
}

# setup and hold
proc slack_of {side} {
    tee -variable text -quiet [list report_worst_slack -$side -digits 2]
    if {![regexp {worst slack (max|min) (\S+)} $text -> _ slack] || ![string is double -strict $slack]} {
        return ""
    }
    return $slack
}
proc tns_of {side} {
    tee -variable text -quiet [list report_tns -$side -digits 2]
    if {![regexp {tns (max|min) (\S+)} $text -> _ tns] || ![string is double -strict $tns]} {
        return ""
    }
    return $tns
}
if {"timing" in $checks} {
    set summary $stem.summary.rpt
    set paths $stem.paths.rpt
    tee -file $summary -quiet {report_worst_slack -max -digits 2}
    tee -file $summary -append -quiet {report_tns -max -digits 2}
    tee -file $summary -append -quiet {report_worst_slack -min -digits 2}
    tee -file $summary -append -quiet {report_tns -min -digits 2}
    tee -file $paths -quiet {report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 2}
    tee -file $paths -append -quiet {report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 2}
    foreach {rule side} {flat_setup max flat_hold min} {
        set slack [slack_of $side]
        set tns [tns_of $side]
        if {$slack eq "" || $tns eq ""} {
            fail $rule "$mode at $corner: no slack reported"
            continue
        }
        set text [format "%s at %s: WNS %.2f ps, TNS %.2f ps" $mode $corner $slack $tns]
        if {$slack < 0} {
            fail $rule $text
        } else {
            pass $rule $text
        }
        if {$side eq "min" && $slack >= 0 && $slack < $hold_margin} {
            puts [format "note: hold passes by %.2f ps only. Hold inside a block can read 4 to 6 ps better alone than in flat timing, so keep that margin in the bank's own runs." $slack]
        }
    }
    puts "reports: $summary $paths"
}

# skew of the core clock at every register, top and banks alike
# A register's latency is the late arrival at its clock pin of the source
# edge that triggers it, less the time of that edge. The clock has no
# waveform option, so its falling edge is at half the period.
set bank_pattern "^([join $banks |])/"
proc group_of {name} {
    if {[regexp $::bank_pattern $name -> group]} {
        return $group
    }
    return top
}
proc late_arrival {pin edge} {
    tee -variable text -quiet [list report_arrival $pin]
    set found ""
    foreach line [split $text "\n"] {
        if {![regexp {^\s*\(clk ([\^v])\)\s+r\s+(\S+):(\S+)\s+f\s+(\S+):(\S+)} $line -> source _ rise _ fall]} continue
        if {$source ne $edge} continue
        foreach value [list $rise $fall] {
            if {[string is double -strict $value] && ($found eq "" || $value > $found)} {
                set found $value
            }
        }
    }
    return $found
}
if {"skew" in $checks} {
    if {$::env(FLAT_CLOCKS) ne "propagated"} {
        fail core_skew "$corner: the clocks are ideal, so there is no skew to measure"
        finish
    }
    set clock [get_clocks -quiet clk]
    if {![llength $clock]} {
        fail core_skew "no clock clk"
        finish
    }
    set half [expr {[get_property $clock period] / 2.0}]
    set latencies {}
    set left_out 0
    set odd 0
    foreach {edge offset pins} [list ^ 0.0 [all_registers -rise_clock clk -clock_pins] \
                                     v $half [all_registers -fall_clock clk -clock_pins]] {
        foreach pin $pins {
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $cell is_memory] || [get_property $cell is_clock_gate]} {
                incr left_out
                continue
            }
            set arrival [late_arrival $pin $edge]
            if {$arrival eq ""} {
                incr odd
                if {$odd <= 5} {
                    fail core_skew "[get_full_name $pin] has no arrival of clk [expr {$edge eq "^" ? "rising" : "falling"}]"
                }
                continue
            }
            lappend latencies [list [expr {$arrival - $offset}] [get_full_name $pin]]
        }
    }
    if {$odd > 5} {
        fail core_skew "$odd register clock pins in all without an arrival"
    }
    if {![llength $latencies]} {
        fail core_skew "no register with an arrival of clk"
        finish
    }
    set sorted [lsort -real -index 0 $latencies]
    lassign [lindex $sorted 0] earliest early_pin
    lassign [lindex $sorted end] latest late_pin
    set spread [expr {$latest - $earliest}]

    set report [open $stem.skew.rpt w]
    puts $report "Core clock clk, $corner corner: late arrival of the triggering edge at each register clock pin"
    puts $report "($left_out pins of memories and clock gates left out), in ps"
    puts $report ""
    puts $report [format "%-12s %9s %9s %9s %9s" group registers min max spread]
    set groups {}
    foreach entry $latencies {
        dict lappend groups [group_of [lindex $entry 1]] [lindex $entry 0]
    }
    foreach group [lsort [dict keys $groups]] {
        set values [dict get $groups $group]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        puts $report [format "%-12s %9d %9.1f %9.1f %9.1f" $group [llength $values] $low $high [expr {$high - $low}]]
    }
    puts $report [format "%-12s %9d %9.1f %9.1f %9.1f" all [llength $latencies] $earliest $latest $spread]
    puts $report ""
    puts $report [format "earliest %.1f ps at %s" $earliest $early_pin]
    puts $report [format "latest   %.1f ps at %s" $latest $late_pin]
    puts $report [format "limit    %.1f ps" $skew_limit]
    close $report

    set text [format "%s: %d registers, min %.1f ps at %s, max %.1f ps at %s, spread %.1f ps (limit %.0f)" \
        $corner [llength $latencies] $earliest $early_pin $latest $late_pin $spread $skew_limit]
    if {$spread > $skew_limit} {
        fail core_skew $text
    } else {
        pass core_skew $text
    }
    puts "report: $stem.skew.rpt"
}

finish
