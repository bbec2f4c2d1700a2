# Scan chain stitching
# The scan flops are cut by x into four columns of equal count for each chain,
# and each chain runs up its first column, down the next and so on, so that it
# starts and ends near the south edge, where the scan ports are. Each SI takes
# the QN of the flop before it, so the chains invert at every stage; the last
# QN drives scan_out through a buffer.

set block [ord::get_db_block]
set columns_per_chain 4

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] eq "NULL"} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y [$inst getName] $inst]
}
set flops [lsort -integer -index 0 $flops]

set inputs [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {![string match {scan_in*} [$bterm getName]]} continue
    set bterm
}]]
set chains [llength $inputs]
set columns [expr {$chains * $columns_per_chain}]
set count [llength $flops]
set ordered {}
for {set column 0} {$column < $columns} {incr column} {
    set first [expr {$column * $count / $columns}]
    set last [expr {($column + 1) * $count / $columns - 1}]
    set members [lsort -integer -index 1 [lrange $flops $first $last]]
    if {$column % 2} {
        set members [lreverse $members]
    }
    lappend ordered {*}$members
}
set flops $ordered
set length [expr {($count + $chains - 1) / $chains}]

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
for {set chain 0} {$chain < $chains} {incr chain} {
    set input [lindex $inputs $chain]
    set previous [$input getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$input getName]]
        $input connect $previous
    }
    set members [lrange $flops [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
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
    set output [$block findBTerm "scan_out\[$chain\]"]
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
    puts "scan chain $chain: [llength $members] flops"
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
