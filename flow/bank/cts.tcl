# Bank clock tree settings

# LVT buffers take about 50 ps off the insertion delay at SS. With the clock
# gates free as well, the tree sizes the RTL's ICGx1 gates up and every sink
# sits five cells from the port, against six. Both stay barred from repair.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_options {}
set cts_tree_only_cells {*_ASAP7_75t_L ICG*_ASAP7_75t_R}

# repair margins, in ps
set cts_setup_margin 10
set cts_hold_margin 15
