# Top outline, notch, banks and keep-outs
source $level_dir/outline.tcl

# outline
# The core stays 1.08 um (four rows, twenty sites) inside every edge of the die.
set die [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set margin 1.08
set core [list \
    $margin $margin \
    [expr {$die_width - $margin}] $margin \
    [expr {$die_width - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$notch_y - $margin}] \
    [expr {$notch_x - $margin}] [expr {$die_height - $margin}] \
    $margin [expr {$die_height - $margin}]]
initialize_floorplan -site asap7sc7p5t -die_area $die -core_area $core

# notch
# The die is a true L and no row reaches the notch, but the router grids the
# bounding box, so the notch is also closed to wires on every metal and cut layer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ni {ROUTING CUT}} continue
    odb::dbObstruction_create $block $layer \
        [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}

# banks
source $level_dir/macro_placement.tcl

# keep-outs
# Rows stop 1.08 um from every bank, which leaves the pin edge free for access.
set macro_keepout_x 1.08
set macro_keepout_y 1.08

# The row pieces in the gaps between banks, under 10 um wide, would hold end
# caps and a few cells only, so rows under 14 um are dropped and the gaps are
# left to the wires.
set row_min_width 14
