# Utilization of the placed bank
source [file join [file dirname [info script]] target_util.tcl]

set def $::env(UTILIZATION_DEF)
set report_file $::env(UTILIZATION_REPORT)
set goal 54.0
set tolerance 1.0

require_files utilization [concat $::env(TARGETS_LEFS) [list $def]]
set block [read_layout $def]
set dbu [$block getDbUnitsPerMicron]

# The measure is the placer's: every instance, memories and taps included,
# over the core area. Fill and decap cells are left out, so that a routed
# bank reads the same way as a placed one.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set counts {cells 0 macros 0 spacers 0}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[is_spacer $master]} {
        dict incr counts spacers
    } elseif {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr counts macros
    } else {
        set cell_area [expr {$cell_area + $area}]
        dict incr counts cells
    }
}
if {$core_area <= 0 || ![dict get $counts cells]} {
    fail utilization "$def has no core area or no cells"
    finish utilization
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set free_area [expr {$core_area - $macro_area}]
set cell_share [expr {100.0 * $cell_area / $free_area}]

set report [open $report_file w]
puts $report "Bank utilization from $def"
puts $report ""
puts $report [format "%-36s %12s" item um2]
puts $report [format "%-36s %12.1f" "core" [expr {$core_area / $dbu / $dbu}]]
puts $report [format "%-36s %12.1f" "memories ([dict get $counts macros])" [expr {$macro_area / $dbu / $dbu}]]
puts $report [format "%-36s %12.1f" "cells and taps ([dict get $counts cells])" [expr {$cell_area / $dbu / $dbu}]]
puts $report [format "%-36s %12s" "fill and decap ([dict get $counts spacers])" "left out"]
puts $report ""
puts $report [format "utilization (all instances over the core): %.2f%%, limit %.1f%% + %.1f" $utilization $goal $tolerance]
puts $report [format "cells over the core less the memories: %.2f%% (for information)" $cell_share]
close $report

set text [format "%.2f%% of the core (%d cells and taps, %d memories), the target is %.1f%% with %.1f points of tolerance" \
    $utilization [dict get $counts cells] [dict get $counts macros] $goal $tolerance]
if {$utilization > $goal + $tolerance} {
    fail utilization $text
} else {
    pass utilization $text
}
puts "report: $report_file"
finish utilization
