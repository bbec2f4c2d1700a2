# Bank layer settings with the signal layers one too high and the clock
# nets on the wrong pair
set_routing_layers -signal M2-M7 -clock M3-M4
set_wire_rc -clock -layer M5
