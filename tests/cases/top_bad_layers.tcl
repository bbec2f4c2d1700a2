# Top layer settings with the signals up to M8, which carries power only,
# and the clock nets starting a layer too low
set_routing_layers -signal M2-M8 -clock M4-M7
set_wire_rc -clock -layer M5
