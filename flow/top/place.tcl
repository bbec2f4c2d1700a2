# Top placement settings

# global placement
# The hub holds about 5,100 um2 of cells in its 36,900 um2 tile, so the
# density only sets how tightly the logic gathers near its pins and channels.
set place_density 0.55
set place_seed 1

# scan chains
# Chains 0 to 15 run through the banks as the netlist wires them. The top's
# own flops form chains 16 to 18 on clk and chain 19 on pclk, so that no chain
# mixes clocks. The reset pins feed synchronizers, whose first stages must
# not end a chain.
set scan_chains {clk {16 17 18} pclk {19}}
set scan_async_inputs {rst_n presetn}

# The scan ports stand together on the hub's south edge, while the eastern
# chains reach the registers beside the far banks, so every chain runs out
# and back.
set scan_return 1

# bank 3's request and result registers
# Bank 3's request registers and spine stage stand in the strip above the
# upper row over the gap between banks 1 and 2, and its result registers over
# the gap between banks 2 and 3. From there the way round bank 2 is as short
# as the way through the middle channel, so the router can keep these wires
# out of the channel's mouth, which the broadcast word and bank 2 need. Left
# free, the registers sat in the hub and all their wires crossed the mouth.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_top [[[$block findInst u_bank2] getBBox] yMax]
set die_top [[$block getDieArea] yMax]

# Each region reaches this far beyond the edges of its gap, in um.
set gap_margin 10.0

proc gap_region {name west_bank east_bank pattern} {
    set block $::block
    set margin [expr {round($::gap_margin * $::dbu)}]
    set left [expr {[[[$block findInst $west_bank] getBBox] xMax] - $margin}]
    set right [expr {[[[$block findInst $east_bank] getBBox] xMin] + $margin}]
    set region [odb::dbRegion_create $block $name]
    odb::dbBox_create $region $left $::row_top $right $::die_top
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            $region addInst $inst
            incr count
        }
    }
    if {$count == 0} {
        error "region $name: no instance matches $pattern"
    }
    puts [format "region %s: %d cells, x %.2f to %.2f um" $name $count \
        [expr {double($left) / $::dbu}] [expr {double($right) / $::dbu}]]
}

gap_region port3_request u_bank1 u_bank2 {^u_port3\.(request_n|request_valid|g_spine)}
gap_region port3_result u_bank2 u_bank3 {^u_port3\.(result|request_credit|buffer_credit|command_done)}
