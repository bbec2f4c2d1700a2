# Stand-alone constraints of a routed level at one mode and corner, and their check
source flow/common/util.tcl

set step $::env(HANDOFF_STEP)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set final [expr {[info exists ::env(HANDOFF_FINAL)] ? $::env(HANDOFF_FINAL) : "$build/final"}]
set mode_sdc constraints/${level}_$mode.sdc
set def_file $final/$level.def
set spef_file $final/$level.spef
set tolerance 0.1
set titles {
    write "stand-alone constraints written"
    reference "mode constraints timed"
    check "stand-alone constraints checked"
}
if {![dict exists $titles $step]} {
    error "HANDOFF_STEP must be write, reference or check, not $step"
}

set failures 0
proc fail {rule text} {
    puts "FAIL $rule: $text"
    incr ::failures
}
proc pass {rule text} {
    puts "PASS $rule: $text"
}
proc finish {} {
    set title "[dict get $::titles $::step] for $::level, $::mode mode at $::corner"
    if {$::failures} {
        puts "$title: $::failures failures"
        exit 1
    }
    puts "$title: passed"
    exit 0
}

# inputs
foreach file [list $def_file $spef_file $mode_sdc] {
    if {![file readable $file]} {
        fail inputs "$file cannot be read"
    }
}
if {$step eq "check"} {
    if {![file readable $::env(HANDOFF_REFERENCE)]} {
        fail inputs "$::env(HANDOFF_REFERENCE) cannot be read"
    }
    if {![file readable $::env(HANDOFF_SDC)]} {
        fail file "$::env(HANDOFF_SDC) cannot be read"
    }
}
if {$failures} {
    finish
}

# design at one corner
set ::env(FLOW_CORNERS) $corner
read_libraries
read_def $def_file
source $platform/setRC.tcl
read_spef $spef_file
set unit [sta::unit_scaled_suffix time]

# SDC commands, continued lines joined, comments left out
proc sdc_commands {file} {
    set handle [open $file]
    set commands {}
    set command ""
    foreach line [split [read $handle] "\n"] {
        if {$command eq "" && [regexp {^\s*(#|$)} $line]} continue
        if {[string index $line end] eq "\\"} {
            append command [string range $line 0 end-1]
            continue
        }
        append command $line
        if {![info complete $command]} {
            append command "\n"
            continue
        }
        lappend commands [string trim [regsub -all {\s+} $command " "]]
        set command ""
    }
    close $handle
    return $commands
}

proc is_port_delay {command} {
    regexp {^set_(input|output)_delay } $command
}

# A port delay without its value, reference pin and -add_delay names the
# port, the clock and the edges it applies to.
proc delay_key {command} {
    set key [regsub {^(\S+) \S+ } $command {\1 }]
    set key [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $key ""]
    return [regsub { -add_delay} $key ""]
}

proc number {value} {
    if {[string is double -strict $value]} {
        return [format %.4f $value]
    }
    return $value
}

# Worst slacks, the slacks at every port, and the constraints as the timer
# writes them back
proc summary {file} {
    set lines {}
    lappend lines [list worst setup [number [worst_slack -max]]]
    lappend lines [list worst hold [number [worst_slack -min]]]
    foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
        set object [get_ports $port]
        lappend lines [list port $port [number [get_property $object slack_max]] [number [get_property $object slack_min]]]
    }
    write_sdc -no_timestamp $file.sdc
    foreach command [sdc_commands $file.sdc] {
        if {[is_port_delay $command]} {
            lappend lines [list delay [delay_key $command]]
        } else {
            lappend lines [list constraint $command]
        }
    }
    set handle [open $file w]
    puts $handle [join $lines "\n"]
    close $handle
    return $lines
}

# The mode constraints as sign-off reads them once the tree is built
proc read_mode_constraints {} {
    set ::clock_tree_built 1
    read_sdc $::mode_sdc
    set_propagated_clock [all_clocks]
}

if {$step eq "reference"} {
    read_mode_constraints
    set file $::env(HANDOFF_SUMMARY)
    file mkdir [file dirname $file]
    set lines [summary $file]
    puts "worst setup slack [lindex $lines 0 2] $unit, worst hold slack [lindex $lines 1 2] $unit"
    finish
}

# Clock latency of a register, early and late, from the clock's rising edge
proc clock_latency {pin clock} {
    tee -variable text -quiet [list report_arrival -digits 6 [get_pins $pin]]
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    set found [regexp -all -inline "${head}(\\S+):(\\S+)" $text]
    if {[llength $found] != 3 || ![string is double -strict [lindex $found 1]]
        || ![string is double -strict [lindex $found 2]]} {
        error "$pin: no single rising arrival of $clock in the timer's report"
    }
    set edge [sta::time_sta_ui [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    return [list [expr {[lindex $found 1] - $edge}] [expr {[lindex $found 2] - $edge}]]
}

# The timer takes back the pessimism of the clock path that an output's
# launching register shares with the reference register (negative for
# hold). A port that several registers reach gets the credit of its worst
# path, which keeps the others at most as good as before.
proc output_credit {port side clock rest} {
    set edge {}
    if {[regexp { -(rise|fall)(?= |$)} " $rest" -> transition]} {
        set edge [list -${transition}_to]
    }
    set ends [find_timing_paths {*}$edge -to [get_ports $port] -path_delay [string range $side 1 end] \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends] || ![[lindex $ends 0] is_output_delay]} {
        return 0.0
    }
    set end [lindex $ends 0]
    if {[get_name [$end target_clk]] ne $clock} {
        error "$port: the worst $side path is timed against [get_name [$end target_clk]], not $clock"
    }
    return [sta::time_sta_ui [$end crpr]]
}

if {$step eq "write"} {
    read_mode_constraints
    set out $::env(HANDOFF_SDC)
    file mkdir [file dirname $out]
    close [file tempfile resolved handoff.sdc]
    write_sdc -no_timestamp $resolved
    set handle [open $resolved]
    set lines [split [read $handle] "\n"]
    close $handle
    file delete $resolved

    # Every reference pin goes and its latency moves into the value. Inputs
    # take the late latency for setup and the early one for hold, outputs
    # the other way round, as the timer does with a reference pin.
    set body {}
    set references {}
    set physical {}
    set command ""
    foreach line $lines {
        if {[regexp {^# (generated-by|libraries):} $line]} continue
        lappend physical [string trimright $line]
        append command $line "\n"
        if {[string index $line end] eq "\\" || ![info complete $command]} continue
        set text [string trim [regsub -all {\s+} [regsub -all {\\\n} $command " "] " "]]
        set command ""
        if {![is_port_delay $text] || ![regexp {\-reference_pin \[get_pins \{([^\}]*)\}\]} $text -> pin]} {
            lappend body {*}$physical
            set physical {}
            continue
        }
        set physical {}
        if {![regexp {^(set_(input|output)_delay) (\S+) (.*)$} $text -> name direction value rest]
            || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $rest -> clock]
            || ![regexp {\[get_ports \{([^\}]*)\}\]$} $rest -> port]
            || ![string is double -strict $value]} {
            error "cannot read the port delay: $text"
        }
        if {[regexp { -(clock_fall|network_latency_included|source_latency_included)( |$)} " $rest" -> flag]} {
            error "-$flag with a reference pin is not handled: $text"
        }
        set sides [lmap side [regexp -all -inline { -(?:min|max)(?= |$)} " $rest"] { string trim $side }]
        if {[llength $sides] > 1} {
            error "-min and -max in one port delay are not handled: $text"
        }
        if {![dict exists $references $clock $pin]} {
            dict set references $clock $pin [clock_latency $pin $clock]
        }
        lassign [dict get $references $clock $pin] early late
        set rest [regsub { -reference_pin \[get_pins \{[^\}]*\}\]} $rest ""]

        # A delay for both sides is written as one line for each.
        set bare [expr {![llength $sides]}]
        if {$bare} {
            set rest [regsub { -add_delay(?= |$)} $rest ""]
            set sides {-max -min}
        }
        foreach side $sides {
            if {$direction eq "input"} {
                set shift [expr {$side eq "-max" ? $late : $early}]
            } else {
                set shift [expr {($side eq "-max" ? -$early : -$late) - [output_credit $port $side $clock $rest]}]
            }
            set words [expr {$bare ? "$side -add_delay $rest" : $rest}]
            lappend body "$name [format %.4f [expr {$value + $shift}]] $words"
        }
    }
    lappend body {*}$physical
    if {![dict size $references]} {
        error "no port delay of $mode_sdc has a reference pin, so the budgets were not counted from the clock tree"
    }

    set header [list \
        "# $level, $mode mode, $corner corner: stand-alone timing constraints for integration" \
        "# Generated by scripts/handoff_sdc.tcl from $mode_sdc and the routed layout, timed with the $corner Liberty views alone." \
        "# Port budgets count from the mean clock arrival at the registers, so each delay here is the budget plus the clock latency of the register nearest that mean on inputs, or minus it on outputs, early or late as each check takes it." \
        "# Outputs also keep the credit the timer gives for the clock path their launching register shares with that register, so their delays vary a little from port to port. Times are in $unit."]
    dict for {clock pins} $references {
        dict for {pin times} $pins {
            lassign $times early late
            lappend header [format "# %s: reference register %s, latency %.1f %s early and %.1f %s late" \
                $clock $pin $early $unit $late $unit]
        }
    }
    set handle [open $out.tmp w]
    puts $handle [join [concat $header $body] "\n"]
    close $handle
    file rename -force $out.tmp $out
    puts "written: $out, with [dict size $references] clocks"
    finish
}

# check
# The file must name neither the port-budget script nor its commands, source nothing
# and keep no reference pin.
set candidate $::env(HANDOFF_SDC)
set handle [open $candidate]
set text [read $handle]
close $handle
set first [lindex [split $text "\n"] 0]
if {![string match "# $level, $mode mode, $corner corner:*" $first]} {
    fail header "the first line does not name $level, $mode mode and $corner corner: $first"
}
foreach word {/opt/signoff signoff/sdc.tcl at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} {
        fail budget_script "$candidate names $word"
    }
}
foreach command [sdc_commands $candidate] {
    if {[regexp {(^|[\[;\{ ])source\s} $command]} {
        fail budget_script "$candidate sources a file: $command"
    }
}
foreach command [sdc_commands $candidate] {
    if {[string first "-reference_pin" $command] >= 0} {
        fail reference_pin "a port delay keeps its reference pin: $command"
        break
    }
}

# fresh session
if {[catch {read_sdc $candidate} message]} {
    fail read "$candidate cannot be read: $message"
    finish
}
if {[llength [info commands ::at_mean_arrival]] || [namespace exists ::clock_arrival]} {
    fail budget_script "reading $candidate loaded the port-budget script"
}
set checked $::env(HANDOFF_SUMMARY)
file mkdir [file dirname $checked]
set lines [summary $checked]
set handle [open $::env(HANDOFF_REFERENCE)]
set reference [split [string trim [read $handle]] "\n"]
close $handle

proc entries {lines kind} {
    set found {}
    foreach line $lines {
        if {[lindex $line 0] eq $kind} {
            dict set found [lindex $line 1] [lrange $line 2 end]
        }
    }
    return $found
}
proc commands_of {lines kind} {
    lmap line $lines { expr {[lindex $line 0] eq $kind ? [lindex $line 1] : [continue]} }
}
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e30}
}
proc differ {a b} {
    if {[finite $a] && [finite $b]} {
        return [expr {abs($a - $b) > $::tolerance}]
    }
    return [expr {$a ne $b}]
}
proc listed {items} {
    set shown [join [lrange $items 0 2] "; "]
    if {[llength $items] > 3} {
        append shown " and [expr {[llength $items] - 3}] more"
    }
    return $shown
}
proc changes {missing extra} {
    set parts {}
    if {[llength $missing]} {
        lappend parts "[llength $missing] missing: [listed $missing]"
    }
    if {[llength $extra]} {
        lappend parts "[llength $extra] added: [listed $extra]"
    }
    return [join $parts ". "]
}

# worst slacks
set expected [entries $reference worst]
set got [entries $lines worst]
foreach check {setup hold} {
    if {![dict exists $expected $check]} {
        fail slack "the reference has no worst $check slack"
        continue
    }
    set want [lindex [dict get $expected $check] 0]
    set have [lindex [dict get $got $check] 0]
    set text "worst $check slack $have $unit, with the mode constraints $want $unit"
    if {[differ $want $have]} {
        fail slack $text
    } else {
        pass slack $text
    }
}

# port slacks
set expected [entries $reference port]
set got [entries $lines port]
set wrong {}
dict for {port slacks} $expected {
    if {![dict exists $got $port]} {
        lappend wrong "$port missing"
        continue
    }
    lassign $slacks want_setup want_hold
    lassign [dict get $got $port] have_setup have_hold
    if {[differ $want_setup $have_setup] || [differ $want_hold $have_hold]} {
        lappend wrong "$port setup $have_setup (mode constraints $want_setup), hold $have_hold ($want_hold)"
    }
}
if {![dict size $expected]} {
    fail port_slack "the reference has no port slacks"
} elseif {[llength $wrong]} {
    fail port_slack "[llength $wrong] ports time differently: [listed $wrong]"
} else {
    pass port_slack "[dict size $expected] ports give the slacks of the mode constraints to $tolerance $unit"
}

# port delays
set expected [lsort -unique [commands_of $reference delay]]
set got [lsort -unique [commands_of $lines delay]]
set missing [lmap key $expected { expr {$key in $got ? [continue] : $key} }]
set extra [lmap key $got { expr {$key in $expected ? [continue] : $key} }]
if {![llength $expected]} {
    fail ports "the mode constraints have no port delays"
} elseif {[llength $missing] || [llength $extra]} {
    fail ports "port delays differ from the mode constraints, [changes $missing $extra]"
} else {
    pass ports "[llength $expected] port delays, on the ports, clocks and edges of the mode constraints"
}

# clocks, uncertainty, derates and the rest
proc compare {rule want have required} {
    set missing [lmap command $want { expr {$command in $have ? [continue] : $command} }]
    set extra [lmap command $have { expr {$command in $want ? [continue] : $command} }]
    if {$required && ![llength $want]} {
        fail $rule "the mode constraints have none"
    } elseif {[llength $missing] || [llength $extra]} {
        fail $rule "commands differ from the mode constraints, [changes $missing $extra]"
    } else {
        pass $rule "[llength $want] commands, as in the mode constraints"
    }
}
set expected [commands_of $reference constraint]
set got [commands_of $lines constraint]
set groups {
    clocks {^(create_clock|create_generated_clock|set_propagated_clock) }
    uncertainty {^set_clock_uncertainty }
    derates {^set_timing_derate }
}
dict for {rule pattern} $groups {
    compare $rule [lsearch -all -inline -regexp $expected $pattern] [lsearch -all -inline -regexp $got $pattern] 1
}
set grouped [join [dict values $groups] |]
compare constraints [lsearch -all -inline -not -regexp $expected $grouped] [lsearch -all -inline -not -regexp $got $grouped] 0

finish
