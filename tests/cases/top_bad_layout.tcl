# A placed top with a fault for each rule that the floorplan check applies to
# the top and for the main rules of the placement check, made from the good
# database. Both checks must refuse it.

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(FLOW_CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# chain tracing, through the buffers that repair may have added
proc next_flop {net} {
    set queue [list $net]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|INV)x} [[$inst getMaster] getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}
proc chain_members {chain} {
    set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {[set flop [next_flop $net]] ne ""} {
        lappend members $flop
        set net [[$flop findITerm QN] getNet]
    }
    return $members
}

# The input pin on a net that leads, through buffers, to a port
proc pin_toward {net port} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set queue [list [[[$iterm getInst] findITerm Y] getNet]]
        if {![regexp {^(BUF|INV)x} [[[$iterm getInst] getMaster] getName]]} continue
        while {[llength $queue]} {
            set next [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$port in [lmap bterm [$next getBTerms] {$bterm getName}]} {
                return $iterm
            }
            foreach other [$next getITerms] {
                if {[$other isInputSignal] && [regexp {^(BUF|INV)x} [[[$other getInst] getMaster] getName]]} {
                    lappend queue [[[$other getInst] findITerm Y] getNet]
                }
            }
        }
    }
    error "no path from [$net getName] to $port"
}

# Takes a flop from the middle of its chain: its successor takes the net
# that fed it.
proc remove_from_chain {flop} {
    set feed [[$flop findITerm SI] getNet]
    set pin [[next_flop [[$flop findITerm QN] getNet]] findITerm SI]
    $pin disconnect
    $pin connect $feed
    [$flop findITerm SI] disconnect
}
proc insert_after {flop before} {
    set net [[$before findITerm QN] getNet]
    set next [next_flop $net]
    set pin [$next findITerm SI]
    $pin disconnect
    $pin connect [[$flop findITerm QN] getNet]
    [$flop findITerm SI] connect $net
}

# an extra bank over the first one, with its supplies left open: overlap and
# supply pins
set bank [$db findMaster ecmp_bank]
set extra [odb::dbInst_create $block $bank extra_bank]
$extra setLocation {*}[[$block findInst u_bank0] getLocation]
$extra setPlacementStatus FIRM

# a bank in the notch, outside the core's outline though inside its box
set notched [odb::dbInst_create $block $bank notch_bank]
$notched setLocation 400000 200000
$notched setPlacementStatus FIRM

# a bank turned with its pins to the north
set turned [$block findInst u_bank5]
lassign [$turned getLocation] x y
$turned setPlacementStatus PLACED
$turned setOrient MX
$turned setLocation $x $y
$turned setPlacementStatus FIRM

# a gate inside the keep-out of a bank
foreach inst [$block getInsts] {
    if {[string match NAND2x1_* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        set gate $inst
        break
    }
}
set box [[$block findInst u_bank4] getBBox]
$gate setLocation [expr {[$box xMax] + 270}] [expr {[$box yMin] + 10 * 270}]

# a pin on the notch's west edge
set bterm [$block findBTerm "req_valid\[0\]"]
foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
}
set bpin [odb::dbBPin_create $bterm]
set notch_x 384000
odb::dbBox_create $bpin [[$db getTech] findLayer M4] [expr {$notch_x - 48}] 300000 $notch_x 300024
$bpin setPlacementStatus PLACED

# every fourth reserved M7 group given up
set m7 [[$db getTech] findLayer M7]
set count 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $m7 || [$box dx] > 10000} continue
    if {[incr count] % 4 == 0} {
        odb::dbObstruction_destroy $obstruction
    }
}

# a scan flop moved against its right-hand neighbour
set flop [lindex [chain_members 16] 200]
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

# a pclk flop on a clk chain
set stranger [lindex [chain_members 19] 10]
remove_from_chain $stranger
insert_after $stranger [lindex [chain_members 16] 100]

# a chain that ends on a synchronizer's first stage
set first_stage [$block findInst {u_core_reset.stage1$_DFF_P_}]
remove_from_chain $first_stage
set tail [[[lindex [chain_members 17] end] findITerm QN] getNet]
set pin [pin_toward $tail "scan_out\[17\]"]
$pin disconnect
$pin connect [[$first_stage findITerm QN] getNet]
[$first_stage findITerm SI] connect $tail

# a bank's scan output taken off its port
set pin [[$block findInst u_bank3] findITerm "scan_out\[1\]"]
$pin disconnect
$pin connect [odb::dbNet_create $block bad_scan_out]

# a scan flop of chain 18 turned back into a plain flop, which also breaks
# its chain
set scan_flop [lindex [chain_members 18] 50]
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
