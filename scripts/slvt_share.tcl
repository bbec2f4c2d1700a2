# Share of SLVT cells at each level and over the whole design
source [file join [file dirname [info script]] target_util.tcl]

set top_def $::env(SLVT_TOP_DEF)
set bank_def $::env(SLVT_BANK_DEF)
set report_file $::env(SLVT_REPORT)
set limit 25.0
set bank_master ecmp_bank

require_files slvt [concat $::env(TARGETS_LEFS) [list $top_def $bank_def]]
foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
}
set db [ord::get_db]

# The masters of a DEF's components, read from its text. The libraries give
# each master's class, so fill, decap and tap cells and blocks are left out:
# SLVT cells are counted among the logic cells.
proc count_cells {def} {
    set counts {logic 0 slvt 0 blocks {}}
    set handle [open $def]
    set inside 0
    set listed 0
    while {[gets $handle line] >= 0} {
        if {!$inside} {
            if {[regexp {^COMPONENTS\s+(\d+)} $line -> listed]} {
                set inside 1
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} break
        if {![regexp {^\s*-\s+(\S+)\s+(\S+)} $line -> name master_name]} continue
        dict incr counts seen
        set master [$::db findMaster $master_name]
        if {$master eq "NULL"} {
            fail inputs "$def: $name is of $master_name, which no LEF defines"
            continue
        }
        if {[$master isBlock]} {
            dict set counts blocks [concat [dict get $counts blocks] [list $master_name]]
            continue
        }
        if {[is_spacer $master] || [is_tap $master]} continue
        dict incr counts logic
        if {[string match *_SL $master_name]} {
            dict incr counts slvt
        }
    }
    close $handle
    if {!$inside || ![dict exists $counts seen] || [dict get $counts seen] != $listed} {
        fail inputs "$def: the COMPONENTS section could not be read in full"
    }
    return $counts
}

set bank [count_cells $bank_def]
set top [count_cells $top_def]
set copies [llength [lsearch -all -exact [dict get $top blocks] $bank_master]]
if {!$copies} {
    fail inputs "$top_def holds no instance of $bank_master"
}

set report [open $report_file w]
puts $report "SLVT cells (names ending in _SL) among the logic cells, fill, decap and taps left out"
puts $report ""
puts $report [format "%-22s %7s %10s %8s %8s" level copies cells slvt share]
set rows [list \
    [list "bank ($bank_master)" 1 [dict get $bank logic] [dict get $bank slvt]] \
    [list "top (own cells)" 1 [dict get $top logic] [dict get $top slvt]] \
    [list "whole" 1 [expr {$copies * [dict get $bank logic] + [dict get $top logic]}] \
        [expr {$copies * [dict get $bank slvt] + [dict get $top slvt]}]]]
foreach row $rows rule {slvt_bank slvt_top slvt_whole} {
    lassign $row name count cells slvt
    if {!$cells} {
        fail $rule "$name: no logic cells"
        continue
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts $report [format "%-22s %7s %10d %8d %7.2f%%" $name [expr {$rule eq "slvt_whole" ? "$copies+1" : 1}] $cells $slvt $share]
    set text [format "%s: %d of %d cells, %.2f%%, the limit is %.1f%%" $name $slvt $cells $share $limit]
    if {$share > $limit} {
        fail $rule $text
    } else {
        pass $rule $text
    }
}
close $report
puts "report: $report_file"
finish slvt
