# Release 1.2.1 change, step 4: the changed nets' wiring into the edited
# database, checks of the wiring, and the stage's database for the final views
source flow/common/util.tcl

set out $::env(ECO_OUT)
read_libraries
read_def $out/6_3_spliced.def
set block [ord::get_db_block]

set changed {}
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "eco finish: no net $name" }
    lappend changed $net
}
close $list

set missing 0
foreach net $changed {
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        puts "eco finish: [$net getName] has no wire"
        incr missing
    }
}
if {$missing} { error "eco finish: $missing changed nets without wire" }

# A DEF keeps no dont_touch: the spares and their ties get it back.
foreach inst [$block getInsts] {
    if {[string match spare_c* [$inst getName]] && ![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_c[0-9]+_(lo|hi)$} [$net getName]]} { $net setDoNotTouch 1 }
}

set list [open $out/released_wiring_faults.txt]
set released [string trim [read $list]]
close $list
set faults [check_wiring -verbose]
puts "eco finish: check_wiring finds $faults faults, the release $released"
if {$faults > $released} { error "eco finish: the change adds wiring faults" }
detailed_route -check_only -output_drc $out/reports/eco_check.drc.rpt
set report [open $out/reports/eco_check.drc.rpt]
set violations [regexp -all -line {^violation type:} [read $report]]
close $report
puts "eco finish: the router's check finds $violations violations"
if {$violations} { error "eco finish: the routed change has violations" }

save_stage 6_eco
