# Top power grid

# The reserved M7 groups come first: pdngen leaves out any strap that would
# cross one.
source $level_dir/reserved_tracks.tcl

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name top -voltage_domains CORE -pins M9

# rails and hub straps
# M6 straps stand at twice the platform's pitch, to leave the channels more
# of their M6 tracks.
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
# M5 straps stand at the platform's pitch of 2.16 um unless TOP_M5_PITCH
# gives another. Wider pitches were tried against the global-route overflow in
# the south strip (run record Closure of both levels).
set m5_pitch 2.16
set m5_offset 1.50
if {[info exists ::env(TOP_M5_PITCH)] && $::env(TOP_M5_PITCH) ne ""} {
    set m5_pitch $::env(TOP_M5_PITCH)
}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset

# In the lower row's area (the south strip, the gaps between its banks and
# the middle channel, from x = 190 um up to the upper row's south edge) only
# every fourth strap pair stands, 8.64 um apart at the default pitch, except
# in the south strip, where every second pair stands, 4.32 um apart. Every
# pair joins the rails it crosses through V2 to V4 stacks, whose pads take M4
# tracks in the pair's gcell column, and the strip's wires run across every
# column (run record Closure of both levels, south strip). In the strip each
# pair joins only every other rail of its net, and the neighbouring pairs the
# rails between (pdn_finish), so each rail is fed every 8.64 um as before,
# while a column loses half as many M4 tracks. The hub keeps the full pitch.
# Temporary M5 obstructions over the other pairs keep pdngen from drawing
# them, and go again in pdn_finish.
# block and dbu come from the reserved tracks' script above.
set m5 [[ord::get_db_tech] findLayer M5]
set m5_pitch_dbu [expr {round($m5_pitch * $dbu)}]
set m5_first [expr {[[$block getCoreArea] xMin] + round($m5_offset * $dbu)}]
set thin_left [expr {round(190.0 * $dbu)}]
set thin_top [[[$block findInst u_bank0] getBBox] yMin]
set die_right [[$block getDieArea] xMax]
set ::m5_thinning {}
for {set k 0} {$m5_first + $k * $m5_pitch_dbu < $die_right} {incr k} {
    set x [expr {$m5_first + $k * $m5_pitch_dbu}]
    if {$k % 4 == 0 || $x < $thin_left} continue
    # Under the lower row, in the south strip, every second pair stands.
    set bottom 0
    if {$k % 2 == 0} {
        set bottom [[[$block findInst u_bank4] getBBox] yMin]
    }
    lappend ::m5_thinning [odb::dbObstruction_create $block $m5 [expr {$x - round(0.3 * $dbu)}] $bottom \
        [expr {$x + round(0.6 * $dbu)}] $thin_top]
}
puts "M5 strap pairs left out in the lower row's area: [llength $::m5_thinning]"
# The stacks of the south strip: a pair joins a rail where the pair's index
# and the rail's index among its net's rails add up to an even number. With
# a stack at every rail, the strap columns held 65 to 70% of the strip's
# overflow (run record Closure of both levels, sixth attempt). pdn_finish
# removes the other stacks, their V2 to V4 vias and the pads between them.
proc strip_stack {x y} {
    set k [expr {round(double($x - $::m5_first) / $::m5_pitch_dbu) / 2}]
    set rail [expr {round(double($y - $::rail_first) / $::rail_pitch) / 2}]
    return [list $k $rail]
}
proc pdn_finish {} {
    foreach obstruction $::m5_thinning {
        odb::dbObstruction_destroy $obstruction
    }
    puts "temporary M5 obstructions removed: [llength $::m5_thinning]"

    set block [ord::get_db_block]
    set strip_top [[[$block findInst u_bank4] getBBox] yMin]
    set ::rail_first [lindex [[lindex [$block getRows] 0] getOrigin] 1]
    set ::rail_pitch [[[lindex [$block getRows] 0] getSite] getHeight]
    set vias 0
    set kept 0
    set pads 0
    foreach net {VDD VSS} {
        set gone {}
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M2 M3 M4}} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < $::thin_left || $y >= $strip_top} continue
                lassign [strip_stack $x $y] k rail
                if {($k + $rail) % 2} {
                    dict set gone "$k $rail" 1
                    odb::dbSBox_destroy $box
                    incr vias
                } else {
                    incr kept
                }
            }
        }
        foreach swire [[$block findNet $net] getSWires] {
            foreach box [$swire getWires] {
                # pads only: every strap is longer than 0.4 um
                if {[$box isVia] || [[$box getTechLayer] getName] ni {M3 M4}} continue
                if {[$box getDX] > round(0.4 * $::dbu) || [$box getDY] > round(0.4 * $::dbu)} continue
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
                if {$x < $::thin_left || $y >= $strip_top} continue
                if {[dict exists $gone [strip_stack $x $y]]} {
                    odb::dbSBox_destroy $box
                    incr pads
                }
            }
        }
    }
    puts "south strip: $vias stack vias and $pads pads removed, $kept stack vias kept"
}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 8.64 -offset 1.504

# M7 straps
# A 0.544 um strap covers nine M7 tracks and needs one free track on either
# side, so it fits in the twelve tracks between two reserved groups. The
# straps are centred on the sixth track after a group (x = 1.024 k + 0.592),
# VSS every ten groups (10.24 um) and VDD five groups after it. The offset
# counts from the core's edge to the centre of the first strap.
set m7_width 0.544
set m7_pitch 10.24
set m7_spacing [expr {$m7_pitch / 2 - $m7_width}]
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDbUnitsPerMicron])}]
set m7_first [expr {ceil(($core_left - 0.592 + $m7_width / 2) / 1.024) * 1.024 + 0.592}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch \
    -offset [expr {$m7_first - $core_left}]

# M8 and M9 straps, power from the bumps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 2.0

# Vias from M6 up stand 78 nm apart on V6 and 114 nm on V8, where the
# generated arrays would break the cut spacing.
add_pdn_connect -grid top -layers {M1 M2}
# The stacks' M3 and M4 pads stand on the routing tracks. Centred on the
# rails (0.27 um apart against the M4 pitch of 0.048 um), seven of every
# eight M4 pads stood between two tracks and blocked both.
add_pdn_connect -grid top -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# banks
# The top's M7 straps land on the banks' M6 supply pins.
define_pdn_grid -name bank -macro -cells ecmp_bank -voltage_domains CORE
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch 0.078

