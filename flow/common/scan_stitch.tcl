# Scan chain stitching
# The scan flops are cut by x into four columns of equal count for each chain,
# and each chain runs up its first column, down the next and so on, so that it
# starts and ends near the south edge, where the scan ports are. Each SI takes
# the QN of the flop before it, so the chains invert at every stage; the last
# QN drives scan_out through a buffer.

set block [ord::get_db_block]
set columns_per_chain 4

# cell functions, from the libraries
set passing {}
foreach cell [get_lib_cells -quiet -filter "is_buffer == 1 || is_inverter == 1" */*] {
    dict set passing [get_name $cell] 1
}
set gates {}
foreach cell [get_lib_cells -quiet -filter "is_clock_gate == 1" */*] {
    dict set gates [get_name $cell] 1
}
set sequential {}
foreach cell [get_lib_cells -quiet -filter "is_sequential == 1" */*] {
    dict set sequential [get_name $cell] 1
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

# Registers and macros clocked from a port, through buffers, inverters and
# the clock inputs of clock gates
proc clock_sinks {port} {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "scan stitch: no clock port $port"
    }
    set sinks {}
    set seen {}
    set queue [list [$bterm getNet]]
    for {set i 0} {$i < [llength $queue]} {incr i} {
        set net [lindex $queue $i]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[dict exists $::passing $master] || ([dict exists $::gates $master] && $pin eq "CLK")} {
                lappend queue {*}[output_nets $inst]
            } else {
                dict set sinks $inst 1
            }
        }
    }
    return [dict keys $sinks]
}

# Registers whose D input sees, through logic alone, a register or macro of
# another clock or an asynchronous input: synchronizer first stages and the
# registers of other crossings. No chain may end on one, because the scan
# output would then be a second load of the crossing.
proc crossing_receivers {clock_of async_ports} {
    set sources {}
    dict for {inst clock} $clock_of {
        dict lappend sources $clock {*}[output_nets $inst]
    }
    foreach port $async_ports {
        set bterm [$::block findBTerm $port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan stitch: no asynchronous input $port"
        }
        dict lappend sources "async $port" [$bterm getNet]
    }
    set receivers {}
    dict for {source nets} $sources {
        set seen {}
        set queue $nets
        for {set i 0} {$i < [llength $queue]} {incr i} {
            set net [lindex $queue $i]
            if {[dict exists $seen $net]} continue
            dict set seen $net 1
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[dict exists $clock_of $inst]} {
                    if {[[$iterm getMTerm] getName] eq "D" && [dict get $clock_of $inst] ne $source} {
                        dict set receivers $inst 1
                    }
                } elseif {![$master isBlock] && ![dict exists $::sequential [$master getName]]} {
                    lappend queue {*}[output_nets $inst]
                }
            }
        }
    }
    return $receivers
}

# flops in groups, one group for each clock
# A level may set scan_chains, a list of clock ports each with its chain
# numbers. The flops of each clock then make up only that clock's chains, and
# the ports of chains that are not listed keep the wiring of the netlist.
# Without it, all flops are divided among the chains of every scan_in port.
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
}

set receivers {}
if {[info exists scan_chains]} {
    set clock_of {}
    foreach {clock numbers} $scan_chains {
        foreach inst [clock_sinks $clock] {
            dict set clock_of $inst $clock
        }
    }
    set async_ports [expr {[info exists scan_async_inputs] ? $scan_async_inputs : {}}]
    set receivers [crossing_receivers $clock_of $async_ports]
    set groups {}
    foreach flop $flops {
        set inst [lindex $flop 3]
        if {![dict exists $clock_of $inst]} {
            error "scan stitch: [$inst getName] is clocked by none of [dict keys $scan_chains]"
        }
        dict lappend groups [dict get $clock_of $inst] $flop
    }
    set plan {}
    foreach {clock numbers} $scan_chains {
        if {![dict exists $groups $clock]} {
            error "scan stitch: no scan flop on clock $clock"
        }
        lappend plan $clock $numbers [dict get $groups $clock]
    }
    puts "scan stitch: [dict size $receivers] registers take data across clocks"
} else {
    set numbers {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} {
            lappend numbers $number
        }
    }
    set plan [list {} [lsort -integer $numbers] $flops]
}

# chain order by columns
# A level whose scan ports stand together sets scan_return. Each chain then
# gets its own band of four columns, runs out along the first and third and
# back along the fourth and second, and so ends near where it started.
proc slices {items count} {
    set total [llength $items]
    set result {}
    for {set slice 0} {$slice < $count} {incr slice} {
        lappend result [lrange $items [expr {$slice * $total / $count}] [expr {($slice + 1) * $total / $count - 1}]]
    }
    return $result
}
proc chain_order {flops chains} {
    set flops [lsort -integer -index 0 $flops]
    if {![info exists ::scan_return] || !$::scan_return} {
        set ordered {}
        set step 0
        foreach column [slices $flops [expr {$chains * $::columns_per_chain}]] {
            set members [lsort -integer -index 1 $column]
            if {$step % 2} {
                set members [lreverse $members]
            }
            lappend ordered {*}$members
            incr step
        }
        set length [expr {([llength $flops] + $chains - 1) / $chains}]
        set result {}
        for {set chain 0} {$chain < $chains} {incr chain} {
            lappend result [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
        }
        return $result
    }

    set visits {}
    for {set column 0} {$column < $::columns_per_chain} {incr column 2} {
        lappend visits $column
    }
    for {set column [expr {$::columns_per_chain - 1}]} {$column > 0} {incr column -2} {
        lappend visits $column
    }
    set result {}
    foreach band [slices $flops $chains] {
        set columns [slices $band $::columns_per_chain]
        set ordered {}
        set step 0
        foreach column $visits {
            set members [lsort -integer -index 1 [lindex $columns $column]]
            if {$step % 2} {
                set members [lreverse $members]
            }
            lappend ordered {*}$members
            incr step
        }
        lappend result $ordered
    }
    return $result
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set orphans {}
foreach {clock numbers members_of_clock} $plan {
    foreach chain $numbers members [chain_order $members_of_clock [llength $numbers]] {
        # A chain that would end on a crossing register ends on the last
        # register before it that takes no crossing.
        for {set last [expr {[llength $members] - 1}]} {$last >= 0} {incr last -1} {
            if {![dict exists $receivers [lindex $members $last 3]]} break
        }
        if {$last < 0} {
            error "scan stitch: chain $chain holds only crossing registers"
        }
        set members [concat [lreplace $members $last $last] [list [lindex $members $last]]]

        set input [$block findBTerm "scan_in\[$chain\]"]
        set output [$block findBTerm "scan_out\[$chain\]"]
        if {$input eq "NULL" || $output eq "NULL"} {
            error "scan stitch: no scan_in or scan_out port for chain $chain"
        }
        set previous [$input getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$input getName]]
            $input connect $previous
        }
        foreach flop $members {
            set inst [lindex $flop 3]
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [net_of [$inst findITerm QN] "scan_chain${chain}_[$inst getName]"]
        }

        # The RTL ties scan_out low; its driver gives way to the chain's end.
        set port_net [$output getNet]
        foreach iterm [$port_net getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend orphans [$iterm getInst]
                $iterm disconnect
            }
        }
        set driver [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
        [$driver findITerm A] connect $previous
        [$driver findITerm Y] connect $port_net
        lassign [[lindex [lindex $members end] 3] getLocation] x y
        $driver setLocation $x $y
        $driver setPlacementStatus PLACED
        puts "scan chain $chain: [llength $members] flops[expr {$clock ne {} ? " on $clock" : {}}]"
    }
}

# Cells that drove only the old scan outputs go, with their nets.
proc is_unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 0
        }
    }
    return 1
}
while {[llength $orphans]} {
    set inst [lindex $orphans 0]
    set orphans [lrange $orphans 1 end]
    if {[lsearch -exact $orphans $inst] >= 0 || ![is_unused $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        $iterm disconnect
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend orphans [$other getInst]
            }
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
}
