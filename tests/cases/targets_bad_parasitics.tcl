# A bank's parasitics with the wire load of one leaf clock net raised a
# thousandfold. Its registers then get their clock late in every bank, which
# flat setup, hold and the core skew must all refuse.

set source_file $::env(CASE_IN)
set target_file $::env(CASE_OUT)
set factor 1000.0
set least_registers 8

set input [open $source_file]
set output [open $target_file w]
set changed ""

# A net's lines are held, each with its section, until its *END, when its
# register clock pins have been counted.
proc write_net {name lines clock_pins} {
    set raise [expr {$::changed eq "" && $clock_pins >= $::least_registers}]
    foreach entry $lines {
        lassign $entry section line
        if {$raise && $section eq "cap" && [regexp {^(\d+ .*) (\S+)$} $line -> head value]
            && [string is double -strict $value]} {
            set line "$head [expr {$value * $::factor}]"
        } elseif {$raise && [regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
            set line "*D_NET $net [expr {$total * $::factor}]"
        }
        puts $::output $line
    }
    if {$raise} {
        set ::changed $name
    }
}

set net ""
while {[gets $input line] >= 0} {
    if {[regexp {^\*D_NET (\S+)} $line -> net]} {
        set lines [list [list head $line]]
        set section head
        set clock_pins 0
        continue
    }
    if {$net eq ""} {
        puts $output $line
        continue
    }
    switch -glob -- $line {
        "\\*CONN*" {set section conn}
        "\\*CAP*" {set section cap}
        "\\*RES*" {set section res}
        "\\*END*" {set section end}
    }
    lappend lines [list $section $line]
    if {$section eq "conn" && [regexp {^\*I \S+:CLK I} $line]} {
        incr clock_pins
    }
    if {$section eq "end"} {
        write_net $net $lines $clock_pins
        set net ""
    }
}
close $input
close $output
if {$changed eq ""} {
    error "no net with $least_registers register clock pins in $source_file"
}
puts "raised the capacitance of net $changed by $factor"
