# Release 1.2.1 change, step 2: routing of the changed nets alone
# The router moves neighbouring wires and clock trunks to make way, and
# dont_touch or FIXED wires do not stop it. So this scratch session reads
# the edited DEF and turns every other net into a special net whose wires
# are special wires, which the router keeps as they are. Only the changed
# nets' wiring is taken from here (eco/splice.py).
source flow/common/util.tcl
source eco/settings.tcl

set out $::env(ECO_OUT)
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_def $out/6_1_edit.def
set block [ord::get_db_block]
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
source $level_dir/layers.tcl
source $level_dir/route.tcl

set changed {}
set list [open $out/changed_nets.txt]
foreach name [split [string trim [read $list]] "\n"] {
    dict set changed $name 1
}
close $list

# held nets
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco route: $held nets held with $boxes shapes, [dict size $changed] nets to route"

# The south strip's mouth is full, so the new wires keep out of it.
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $mouth {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer {M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
}

# Nets that drive clock cells keep to the clock layers; the change has none.
foreach net [clock_cell_nets] {
    if {![$net isSpecial]} { error "eco route: [$net getName] drives clock cells and is changed" }
}

global_route -verbose -allow_congestion -congestion_report_file $out/reports/eco_global_route.congestion.rpt
detailed_route -output_drc $out/reports/eco_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $route_top_layer -verbose 1

write_def $out/6_2_route_scratch.def
