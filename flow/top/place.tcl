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
