# Bank placement

# Banks 0 to 3 form the upper row in the north-west and north-middle tiles,
# banks 4 to 7 the lower row in the south-middle and south-east tiles. Every
# bank stays R0 with its pins on the south edge. The lower row stands on the
# south strip and the upper row faces the middle channel above the lower row.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set banks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ecmp_bank"} {
        lappend banks $inst
    }
}
if {[llength $banks] != 8} {
    error "found [llength $banks] instances of ecmp_bank, expected 8"
}
set bank_width [[[lindex $banks 0] getMaster] getWidth]
set bank_height [[[lindex $banks 0] getMaster] getHeight]

# rows
# The lower row stands on the 18 um strip, and a bank of up to 174 um then
# stays below the notch at y = 192 (173.88 um leaves 0.12 um). A taller bank
# lowers the row and narrows the strip by the difference, because the notch
# cannot move.
set lower_y [expr {min(round($strip * $dbu), round($notch_y * $dbu) - $bank_height)}]
if {$lower_y < round($strip * $dbu)} {
    puts [format "bank height %.3f um: the lower row moves down to y = %.3f um, and the strip narrows to that" \
        [expr {double($bank_height) / $dbu}] [expr {double($lower_y) / $dbu}]]
}
# The middle channel is measured from the lower row's top edge, so that it
# stays at 12 um whatever the bank's height.
set upper_y [expr {$lower_y + $bank_height + round($channel * $dbu)}]
set row_x [list 0 [expr {round($tile * $dbu)}]]
set row_y [list $upper_y $lower_y]

# columns
# Bank origins sit on the 0.144 um grid that M3 and M5 tracks share, so the
# pins of every copy land on the top's tracks. A row steps by the bank width
# plus the widest gap, rounded down to the grid: 89.856 um for the 77.976 um
# bank, which leaves gaps of 11.88 um. It starts at least one gap inside its
# first tile, and late enough that its third bank starts in the next tile, so
# each tile holds two banks (x = 12.384 um and 204.336 um for this bank).
set grid [expr {round(0.144 * $dbu)}]
set gap [expr {round($bank_gap * $dbu)}]
set tile_width [expr {round($tile * $dbu)}]
set step [expr {(($bank_width + $gap) / $grid) * $grid}]

foreach inst $banks {
    if {![regexp {u_bank(\d+)$} [$inst getName] -> index]} {
        error "cannot read the bank index of [$inst getName]"
    }
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set start [expr {[lindex $row_x $row] + max($gap, $tile_width - 2 * $step)}]
    set start [expr {(($start + $grid - 1) / $grid) * $grid}]
    set x [expr {$start + $column * $step}]
    set y [lindex $row_y $row]
    place_macro -macro_name [$inst getName] -orientation R0 -exact \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    $inst setPlacementStatus FIRM
    puts [format "bank %d: x %.3f to %.3f, y %.3f to %.3f um" $index \
        [expr {double($x) / $dbu}] [expr {double($x + $bank_width) / $dbu}] \
        [expr {double($y) / $dbu}] [expr {double($y + $bank_height) / $dbu}]]
}
