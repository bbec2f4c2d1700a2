# Clock nets that drive clock cells keep to the clock layers
# The router's own -clock range leaves out every net that reaches a clock
# gate's clock pin, since it takes the gate for a register, so each such net
# gets the range by name. Wires into pins may still leave it.
foreach net [clock_cell_nets] {
    set_net_routing -layers $clock_layers [$net getName]
}
puts "clock layers $clock_layers: [llength [clock_cell_nets]] nets"
