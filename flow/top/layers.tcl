# Top routing layers
# Signals use M2 to M7 (M1 for pin access only), and M8 and M9 carry power
# alone. Clock nets that drive clock cells route on M5 to M7; the router
# applies -clock to those nets only.
set_routing_layers -signal M2-M7 -clock M5-M7
set clock_layers M5-M7

# Clock wires are estimated on M5, where the tree will run.
set_wire_rc -clock -layer M5

