# Layout picture of a placed level, drawn from its DEF
# It runs off screen without -gui: with the GUI loaded, save_image wrote no
# image of the top (GUI-0078). Instances are drawn, and of the routing layers
# only those in FLOW_PICTURE_LAYERS.
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

set picture [file normalize $::env(FLOW_PICTURE)]
file delete -force $picture

set options {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set shown [expr {[$layer getName] in $::env(FLOW_PICTURE_LAYERS) ? "true" : "false"}]
    lappend options -display_option [list "Layers/[$layer getName]" $shown]
}

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($edge) / $dbu}}]
lassign $area x1 y1 x2 y2
save_image -area [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] \
    -width $::env(FLOW_PICTURE_WIDTH) {*}$options $picture
if {![file exists $picture]} {
    error "no picture written"
}
