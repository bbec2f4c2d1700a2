# Release 1.2.1 change: spare clusters and limits of the metal-only edit

# pin_rlast and its scan mux stand in the cluster beside the nearest ungated
# clk leaves, and so do the port buffer and the hold delay. The cluster
# nearest the pin (c00) is the only one within 60 um of the APB registers.
set rlast_flop_cluster c09
set rlast_port_cluster c09

# Hold delay between the port buffer and the data inverter: spare cells of
# the port's cluster, in order, with an even count of inversions. Without a
# delay the input's hold at FF failed by 2.6 ps.
set rlast_hold_delay {nor2 nor3}

# error term north of the fill router, ID bits in the flop's cluster
# A cluster of the row along the south edge is the only one within 60 um of
# the registers below it, so taking a cell there leaves them beyond the
# spares' reach for that type. The change takes its cells from clusters
# with neighbours on every side.
set error_cluster c12
set error_inverter_kind inv2
set id_cluster c09
set id_inverter_kind nand2

# The registers of clk stand within this distance of the port registers'
# mean clock arrival at every corner, in ps.
set arrival_limit 30

# No new wire enters the south strip's mouth, in um.
set mouth {190.05 0 206.05 18}
