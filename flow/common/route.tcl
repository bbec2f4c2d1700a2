# Routing stage: global route, repair on its parasitics, detailed route and fill
source flow/common/util.tcl

open_routed_stage 5_cts
source $level_dir/route.tcl
source flow/common/padding.tcl

set reports $build/reports
file mkdir $reports

# Clock nets that drive clock cells are held to the clock layers by name.
source_hook clock_net_layers

# global route
global_route -verbose -congestion_iterations 50 \
    -congestion_report_file $reports/6_global_route.congestion.rpt

# repair on the global routes
# Repaired cells are legalized and their nets routed again incrementally.
estimate_parasitics -global_routing
read_port_budgets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $reports/6_global_route_repaired.congestion.rpt

estimate_parasitics -global_routing
report_stage 6_global_route

# detailed route
detailed_route -output_drc $reports/6_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer $route_top_layer -verbose 1

# fill
filler_placement $fill_cells
check_placement -verbose

save_stage 6_route
