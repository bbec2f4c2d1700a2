# Top trial global routing, on the placed design
# It reports overflow, channel usage and timing on the global routes, and
# keeps its database for inspection only: the clock tree comes first in the
# real routing.
source flow/common/util.tcl

open_stage 4_place

# The router keeps a quarter of every layer's capacity for detailed routing.
set_global_routing_layer_adjustment M2-M7 0.25

set reports $build/reports
file mkdir $reports
global_route -verbose -allow_congestion -congestion_report_file $reports/4_global_route.congestion.rpt

source $level_dir/channel_usage.tcl

estimate_parasitics -global_routing
report_stage 4_global_route
save_stage 4_global_route
