# Release 1.2.1 change: spare clusters and limits of the metal-only edit

# pin_rlast and its scan mux stand in the cluster beside the nearest ungated
# clk leaves; the port buffer stands in the cluster nearest the pin.
set rlast_flop_cluster c09
set rlast_port_cluster c00

# Hold delay between the port buffer and the data inverter: spare cells of
# the port's cluster, in order, with an even count of inversions. The buffer
# drives the wire to the flop's cluster. Without a delay the input's hold at
# FF failed by 2.6 ps.
set rlast_hold_delay {nand2 nor2 buf4}

# error term beside the fill router, ID bits beside the APB registers
set error_cluster c03
set id_cluster c00

# The registers of clk stand within this distance of the port registers'
# mean clock arrival at every corner, in ps.
set arrival_limit 30

# No new wire enters the south strip's mouth, in um.
set mouth {190.05 0 206.05 18}
