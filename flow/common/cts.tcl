# Clock tree stage: tree, port budgets against it, repair and legalization
source flow/common/util.tcl

open_stage 4_spares
source $level_dir/cts.tcl
source flow/common/padding.tcl

# The tree builder refuses a dont_use cell in its lists, so the cells that
# only the tree may use are freed while it runs and barred again after it.
estimate_parasitics -placement
unset_dont_use $cts_tree_only_cells
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers {*}$cts_options
set_dont_use $cts_tree_only_cells
set_propagated_clock [all_clocks]

# The port delays count from the registers' mean clock arrival, which exists
# only now, so the constraints are read again with the tree built.
set ::clock_tree_built 1
estimate_parasitics -placement
read_port_budgets
report_clock_tree_summary 5_cts_tree

# Setup first, then hold at both corners with a margin for routing.
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage 5_cts
save_stage 5_cts
