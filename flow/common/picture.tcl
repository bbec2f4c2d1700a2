# Layout picture of a placed level, drawn from its DEF
foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
read_def $::env(FLOW_PICTURE_DEF)

set picture [file normalize $::env(FLOW_PICTURE)]

# Off screen, the first save_image fails until the view has been drawn once,
# so a first picture is taken and dropped.
save_image $picture.first
file delete -force $picture.first

gui::set_display_controls "Layers/*" visible false
foreach layer {M4 M5} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible true
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [lmap edge [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($edge) / $dbu}}]
lassign $area x1 y1 x2 y2
save_image -area [list [expr {$x1 - 2}] [expr {$y1 - 2}] [expr {$x2 + 2}] [expr {$y2 + 2}]] -width 500 $picture
if {![file exists $picture]} {
    error "no picture written"
}
