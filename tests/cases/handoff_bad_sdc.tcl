# Broken copies of a good stand-alone constraint file, each named after the
# rule of the check that must refuse it: an input's setup delay moved by
# 20 ps, an output's delays left out, and the port-budget script sourced again.
# Usage: tclsh handoff_bad_sdc.tcl GOOD_FILE FOLDER INPUT_PORT OUTPUT_PORT

lassign $argv good folder input_port output_port
set shift 20.0

set handle [open $good]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle

proc write_case {name lines} {
    set handle [open [file join $::folder $name.sdc] w]
    puts $handle [join $lines "\n"]
    close $handle
}

proc names_port {line port} {
    set tail "\[get_ports {$port}\]"
    expr {[string range $line end-[expr {[string length $tail] - 1}] end] eq $tail}
}

# port_slack
set moved 0
set changed {}
foreach line $lines {
    if {[names_port $line $input_port] && [regexp {^set_input_delay (\S+) (.* -max .*)$} $line -> value rest]} {
        set line "set_input_delay [format %.4f [expr {$value + $shift}]] $rest"
        incr moved
    }
    lappend changed $line
}
if {$moved != 1} {
    error "$good has $moved setup delays on $input_port, expected 1"
}
write_case port_slack $changed

# ports
set kept [lmap line $lines {
    expr {[names_port $line $output_port] && [string match "set_output_delay *" $line] ? [continue] : $line}
}]
if {[llength $kept] != [llength $lines] - 2} {
    error "$good does not have a setup and a hold delay on $output_port"
}
write_case ports $kept

# port-budget script
set first_command [lsearch -not -regexp $lines {^#}]
write_case budget_script [linsert $lines $first_command "source /opt/signoff/sdc.tcl"]
