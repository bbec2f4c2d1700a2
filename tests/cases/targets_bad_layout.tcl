# A routed level with a fault for each layout target, made from the good DEF:
# SLVT cells, a clock wire on M3 far from any pin, a cell against a padded
# one and a wire on M7 where none may lie. The bank also gets a seventh
# memory, which lifts its utilization, and the top a bank moved east, which
# widens the channel to its west.

set level $::env(CASE_LEVEL)
foreach lef $::env(TARGETS_LEFS) {
    read_lef $lef
}
read_def $::env(CASE_IN)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
proc dbu {microns} {
    return [expr {round($microns * $::dbu)}]
}

proc logic_cells {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE"} {
            lappend found $inst
        }
    }
    return $found
}

# SLVT: two cells in five swapped for their SLVT twins
set swapped 0
set index 0
foreach inst [logic_cells] {
    if {[incr index] % 5 >= 2} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_R$} $name _SL twin_name]} continue
    set twin [$db findMaster $twin_name]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
    }
}
puts "swapped $swapped cells to SLVT"

# clock layers: a 20 um M3 wire on the net of the clock port, which drives
# the first clock buffer, in the middle of the core
proc add_wire {net layer x y1 y2} {
    set encoder [odb::dbWireEncoder]
    if {[$net getWire] eq "NULL"} {
        $encoder begin [odb::dbWire_create $net]
    } else {
        $encoder append [$net getWire]
    }
    $encoder newPath [$::tech findLayer $layer] ROUTED
    $encoder addPoint $x $y1
    $encoder addPoint $x $y2
    $encoder end
    puts "$layer wire on [$net getName]"
}
set clock_net [[$block findBTerm clk] getNet]
set x [dbu [expr {$level eq "ecmp_bank" ? 40 : 100}]]
add_wire $clock_net M3 $x [dbu 100] [dbu 120]

# padding: a small cell moved against the right side of a scan flop
set flop ""
set small ""
foreach inst [logic_cells] {
    set master [$inst getMaster]
    if {$flop eq "" && [$master findMTerm SI] ne "NULL"} {
        set flop $inst
    } elseif {$small eq "" && [regexp {^(INV|BUF)x} [$master getName]]} {
        set small $inst
    }
}
set box [$flop getBBox]
$small setOrient [$flop getOrient]
$small setLocation [$box xMax] [$box yMin]
puts "[$small getName] against [$flop getName]"

# M7: a wire on a signal net, over the eleventh reserved group at the top
if {$level eq "ecmp_resolver"} {
    set x [lindex [[$block findTrackGrid [$tech findLayer M7]] getGridX] 160]
} else {
    set x [dbu 40]
}
add_wire [[$small findITerm Y] getNet] M7 $x [dbu 50] [dbu 60]

if {$level eq "ecmp_bank"} {
    # utilization: one more slice memory
    set core [$block getCoreArea]
    set memory [odb::dbInst_create $block [$db findMaster fakeram_256x128] extra_memory]
    $memory setLocation [expr {[$core xMin] + [dbu 30]}] [expr {[$core yMin] + [dbu 40]}]
    $memory setPlacementStatus PLACED
    puts "added [$memory getName]"
} else {
    # channels: u_bank1 moved 6 um east
    set bank [$block findInst u_bank1]
    lassign [$bank getLocation] x y
    set status [$bank getPlacementStatus]
    $bank setPlacementStatus PLACED
    $bank setLocation [expr {$x + [dbu 6]}] $y
    $bank setPlacementStatus $status
    puts "moved u_bank1 to x [expr {double($x + [dbu 6]) / $dbu}] um"
}

write_def $::env(CASE_OUT)
