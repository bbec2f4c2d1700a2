# A placed bank with one fault for each rule of the floorplan and placement
# checks, made from the good database. Both checks must refuse it.

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc cell_by_master {pattern {skip 0}} {
    foreach inst [$::block getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            if {$skip == 0} {
                return $inst
            }
            incr skip -1
        }
    }
    error "no placed instance of $pattern"
}

# an extra slice memory over the first one, with its supplies left open:
# utilization, overlap and supply pins
set ram [$db findMaster fakeram_256x128]
set extra [odb::dbInst_create $block $ram extra_slice_memory]
set first [[$block findInst u_slice_way0.u_ram] getLocation]
$extra setOrient MY
$extra setLocation {*}$first
$extra setPlacementStatus FIRM

# a tag memory turned away from the logic
set tag [$block findInst u_tag_way0.u_ram]
lassign [$tag getLocation] x y
$tag setPlacementStatus PLACED
$tag setOrient MY
$tag setLocation $x $y
$tag setPlacementStatus FIRM

# a gate inside the keep-out of the lower slice memory
set gate [cell_by_master NAND2x1_*]
set box [[$block findInst u_slice_way1.u_ram] getBBox]
$gate setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 10 * 270}]

# a pin on the north edge, on a horizontal layer
set bterm [$block findBTerm "scan_in\[0\]"]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set die [$block getDieArea]
set layer [[$db getTech] findLayer M4]
odb::dbBox_create $bpin $layer 20000 [expr {[$die yMax] - 48}] 20048 [$die yMax]
$bpin setPlacementStatus PLACED

# a scan flop moved against its right-hand neighbour
set flop [cell_by_master SDFHx1_* 100]
lassign [$flop getLocation] x y
set nearest {}
foreach inst [$block getInsts] {
    lassign [$inst getLocation] u v
    if {$v != $y || $u <= $x || $inst eq $flop} continue
    if {$nearest eq "" || $u < [lindex $nearest 0]} {
        set nearest [list $u $inst]
    }
}
$flop setLocation [expr {[lindex $nearest 0] - [[$flop getMaster] getWidth]}] $y

# a scan flop turned back into a plain flop, which also breaks its chain
set scan_flop [cell_by_master SDFHx1_*]
set name [$scan_flop getName]
lassign [$scan_flop getLocation] x y
set nets {}
foreach pin {D CLK QN} {
    dict set nets $pin [[$scan_flop findITerm $pin] getNet]
}
odb::dbInst_destroy $scan_flop
set plain [odb::dbInst_create $block [$db findMaster DFFHQNx1_ASAP7_75t_R] $name]
dict for {pin net} $nets {
    if {$net ne "NULL"} {
        [$plain findITerm $pin] connect $net
    }
}
$plain setLocation $x $y
$plain setPlacementStatus PLACED

file mkdir [file dirname $::env(FLOW_CASE_OUT)]
write_db $::env(FLOW_CASE_OUT)
