# Bank routing layers
# Signals use M2 to M6 (M1 for pin access only). Clock nets that drive clock
# cells route on M5 and M6; the router applies -clock to those nets only.
set_routing_layers -signal M2-M6 -clock M5-M6
set clock_layers M5-M6

# Clock wires are estimated on M5, where the tree will run.
set_wire_rc -clock -layer M5
