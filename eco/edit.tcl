# Release 1.2.1 change, step 1: the netlist edit on the released routed top
# Spare cells leave their tie nets for the new logic. Cells, places and every
# wire of an unchanged net stay as released; the changed nets lose their
# wires and are listed for the routing step.
source flow/common/util.tcl
source eco/settings.tcl

foreach lef $::env(FLOW_LEFS) {
    read_lef $lef
}
foreach lib [concat $::env(FLOW_LIBS) $::env(FLOW_MACRO_LIBS)] {
    read_liberty $lib
}
read_db $::env(ECO_START)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
file mkdir $out

# wiring faults of the release, which the change must not add to
set list [open $out/released_wiring_faults.txt w]
puts $list [check_wiring -verbose]
close $list

set changed {}
set used {}
proc um {value} { format %.2f [expr {$value / 1000.0}] }

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# A spare is taken only while every input is still on its cluster's tie net.
proc spare {cluster kind} {
    set inst [find_inst spare_${cluster}_$kind]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_${cluster}_?? [$net getName]]} {
            error "eco: spare_${cluster}_$kind is in use already"
        }
    }
    # dont_touch kept every repair off the spares; it is set again below.
    $inst setDoNotTouch 0
    foreach tie {lo hi} {
        [find_net spare_${cluster}_$tie] setDoNotTouch 0
    }
    lappend ::used [$inst getName]
    return $inst
}

proc touch {net} {
    if {[lsearch -exact $::changed [$net getName]] < 0} {
        lappend ::changed [$net getName]
    }
}

# A net that loses a pin loses its wires too, since they still reach the
# pin. One that only gains a pin keeps them, and the router adds the branch.
set shrunk {}
proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco: [$inst getName] has no pin $pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        lappend ::shrunk [$old getName]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    if {[$::block findNet $name] ne "NULL"} { error "eco: net $name exists already" }
    set net [odb::dbNet_create $::block $name]
    $net setSigType SIGNAL
    touch $net
    return $net
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "eco: [$inst getName]/$pin is open" }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc distance {a b} {
    set pa [$a getLocation]
    set pb [$b getLocation]
    expr {abs([lindex $pa 0] - [lindex $pb 0]) + abs([lindex $pa 1] - [lindex $pb 1])}
}

# A clk leaf is ungated when only buffers and inverters stand between it and
# the clk pin.
proc ungated_clk {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[lsearch [lmap bterm [$net getBTerms] {$bterm getName}] clk] >= 0} { return 1 }
        set iterm [driver $net]
        if {$iterm eq ""} { return 0 }
        set cell [get_lib_cells */[[[$iterm getInst] getMaster] getName]]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} { return 0 }
        set input ""
        foreach pin [[$iterm getInst] getITerms] {
            if {[$pin isInputSignal]} { set input [$pin getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return 0 }
        set net $input
    }
    return 0
}

# A spare used as a buffer or an inverter of A: a NAND's other inputs are
# tied high and a NOR's low, so that A alone passes.
proc single_input {cluster kind} {
    set cell [spare $cluster $kind]
    foreach iterm [$cell getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || $pin eq "A"} continue
        switch -glob $kind {
            nand* { connect $cell $pin [find_net spare_${cluster}_hi] }
            nor* { connect $cell $pin [find_net spare_${cluster}_lo] }
            default { error "eco: $kind cannot pass A alone" }
        }
    }
    return $cell
}

# Registers by the names that synthesis gave them, without the escapes
set registers {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isSequential]} {
        dict set registers [string map {\\ {}} [$inst getName]] $inst
    }
}
proc register {pattern} {
    set found [dict keys $::registers $pattern]
    if {[llength $found] != 1} { error "eco: [llength $found] registers match $pattern" }
    return [dict get $::registers [lindex $found 0]]
}

# pin_rlast: a spare flip-flop with a scan mux of spare gates
set flop [spare $rlast_flop_cluster dff0]
set mux [spare $rlast_flop_cluster aoi22]
set enable_inverter [spare $rlast_flop_cluster inv2]
set data_inverter [spare $rlast_flop_cluster inv4]
set error_driver [spare $rlast_flop_cluster buf4]
set port_buffer [spare $rlast_port_cluster buf2]

# Scan neighbour: the nearest scan flop on an ungated clk leaf. The new flop
# takes its place in the chain, and it follows the new flop. Its clock leaf
# clocks the new flop as well.
set next ""
set best 1e12
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [pin_net $inst CLK]
    if {[$clock getSigType] ne "CLOCK"} continue
    set gap [distance $inst $flop]
    if {$gap >= $best} continue
    if {![ungated_clk $clock]} continue
    set next $inst
    set best $gap
}
if {$next eq ""} { error "eco: no scan flop on an ungated clk leaf" }
set leaf [pin_net $next CLK]
set scan_in [pin_net $next SI]
set scan_enable [pin_net $next SE]
puts "eco: pin_rlast is [$flop getName], clocked by [$leaf getName]; it enters the chain ahead of [$next getName] ([um $best] um away)"

# port buffer, hold delay and the data inverter
set port_net [[$block findBTerm m_axi_rlast] getNet]
if {[llength [$port_net getITerms]] != 0} { error "eco: m_axi_rlast has loads already" }
connect $port_buffer A $port_net
set net [new_net rlast_buffered]
connect $port_buffer Y $net
set stage 0
set inversions 0
foreach kind $rlast_hold_delay {
    set cell [single_input $rlast_port_cluster $kind]
    if {[regexp {^(inv|nand|nor)} $kind]} { incr inversions }
    connect $cell A $net
    set net [new_net rlast_delayed_[incr stage]]
    connect $cell Y $net
}
if {$inversions % 2} { error "eco: the hold delay inverts" }
connect $data_inverter A $net
set net [new_net rlast_inverted]
connect $data_inverter Y $net

# Scan mux: Y = !(SE & SI | !SE & !rlast), so the flop holds RLAST and QN
# carries its complement in functional mode and the scan data in shift.
connect $mux B2 $net
connect $mux A1 $scan_enable
connect $enable_inverter A $scan_enable
set net [new_net rlast_scan_enable_n]
connect $enable_inverter Y $net
connect $mux B1 $net
connect $mux A2 $scan_in
set net [new_net rlast_mux]
connect $mux Y $net
connect $flop D $net
connect $flop CLK $leaf
set rlast_n [new_net u_fill_router.pin_rlast_n]
connect $flop QN $rlast_n
connect $next SI $rlast_n
connect $error_driver A $rlast_n
set rlast_far [new_net rlast_n_buffered]
connect $error_driver Y $rlast_far

# Error term: the beat is good when both RRESP bits are 0 and RLAST is 1.
# The released netlist forms "both RRESP bits 0" in one gate on the two
# RRESP flops' outputs; the new gate ANDs in RLAST and drives its loads.
set rresp0 [pin_net [register {u_fill_router.pin_rresp\[0\]*}] QN]
set rresp1 [pin_net [register {u_fill_router.pin_rresp\[1\]*}] QN]
set both ""
foreach iterm [$rresp0 getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    foreach other [$inst getITerms] {
        if {[$other isInputSignal] && [$other getNet] eq $rresp1} { lappend both $inst }
    }
}
if {[llength [lsort -unique $both]] != 1} { error "eco: [llength $both] gates join the two RRESP flops" }
set both [lindex $both 0]
set beat_ok_old [pin_net $both Y]
set loads [lmap iterm [$beat_ok_old getITerms] {
    if {[$iterm isOutputSignal]} continue
    list [$iterm getInst] [[$iterm getMTerm] getName]
}]
puts "eco: [$both getName] ([[$both getMaster] getName]) forms the RRESP term for [llength $loads] loads"
set error_inverter [single_input $error_cluster $error_inverter_kind]
set error_gate [spare $error_cluster nor2]
set beat_ok [new_net beat_ok]
foreach load $loads {
    connect [lindex $load 0] [lindex $load 1] $beat_ok
}
connect $error_inverter A $beat_ok_old
set net [new_net rresp_error]
connect $error_inverter Y $net
connect $error_gate A $net
connect $error_gate B $rlast_far
connect $error_gate Y $beat_ok

# ID revision: bit 0 falls and bit 1 rises on a read of ID. The read term of
# ID is the one input that the next-state logic of every bit set in ID alone
# shares and that of no bit clear in ID alone has.
set id_only_set {17 19 20 21 26 27 29 30 31}
set id_only_clear {16 18 22 23 24 25 28}
proc next_state_inputs {bit} {
    set reg [register "u_apb_regs.apb_prdata\\\[$bit\\\]*"]
    set iterm [driver [pin_net $reg D]]
    if {$iterm eq ""} { error "eco: apb_prdata\[$bit\] has no next-state gate" }
    lmap pin [[$iterm getInst] getITerms] {
        if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
        [$pin getNet] getName
    }
}
set shared [next_state_inputs [lindex $id_only_set 0]]
foreach bit $id_only_set {
    set inputs [next_state_inputs $bit]
    set kept {}
    foreach name $shared {
        if {$name in $inputs} { lappend kept $name }
    }
    set shared $kept
}
foreach bit $id_only_clear {
    set inputs [next_state_inputs $bit]
    set kept {}
    foreach name $shared {
        if {$name ni $inputs} { lappend kept $name }
    }
    set shared $kept
}
if {[llength $shared] != 1} { error "eco: the read term of ID is not unique: $shared" }
set id_read [find_net [lindex $shared 0]]
puts "eco: the read term of ID is [$id_read getName]"

# A read of ID loads 1 into bit 0 and 0 into bit 1 in the released logic, so
# XOR with the read term gives the new value.
set bit0 [register {u_apb_regs.apb_prdata\[0\]*}]
set bit1 [register {u_apb_regs.apb_prdata\[1\]*}]
set bit0_old [pin_net $bit0 D]
set bit1_old [pin_net $bit1 D]
set xor [spare $id_cluster xor2]
set xnor [spare $id_cluster xnor2]
set read_inverter [single_input $id_cluster $id_inverter_kind]
connect $xor A $bit0_old
connect $xor B $id_read
set net [new_net apb_prdata_0_next]
connect $xor Y $net
connect $bit0 D $net
connect $read_inverter A $id_read
set net [new_net id_read_n]
connect $read_inverter Y $net
connect $xnor A $bit1_old
connect $xnor B $net
set net [new_net apb_prdata_1_next]
connect $xnor Y $net
connect $bit1 D $net

# The used spares and the cluster ties stay out of later repairs.
foreach name $used {
    set inst [find_inst $name]
    if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
}
foreach name $changed {
    if {[regexp {^spare_c[0-9]+_(lo|hi)$} $name]} { [find_net $name] setDoNotTouch 1 }
}

# Nets that lost a pin lose their wires; every other wire stays.
set stripped 0
foreach name [lsort -unique $shrunk] {
    set net [find_net $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr stripped
    }
    $net setWireOrdered 0
}
puts "eco: [llength $used] spares used, [llength $changed] nets changed, $stripped of them had wires"

set list [open $out/changed_nets.txt w]
puts $list [join $changed "\n"]
close $list
set list [open $out/used_spares.txt w]
puts $list [join $used "\n"]
close $list

write_db $out/6_1_edit.odb
write_def $out/6_1_edit.def
