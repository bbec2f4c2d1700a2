# Top routing settings

# The router keeps a quarter of every layer's capacity for detailed routing.
# M7 is reserved in part already by the obstructions over its free groups.
set_global_routing_layer_adjustment M2-M7 0.25
set route_top_layer M7

# repair margins on global routes, in ps
set route_setup_margin 5
set route_hold_margin 15

# The clock trees' LVT cells need fill of their own implant beside them.
set fill_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
    DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
    DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# ECO on extracted parasitics: margins at both corners, in ps
# The flow, sign-off and flat timing each pick their own reference register
# for the port budgets, and their setup slack on the port paths spread over
# about 6 ps, so the ECO keeps 10 ps of setup in hand.
set eco_hold_margin 10
set eco_setup_margin 10
