# Top clock tree settings
# The banks' views give their clock insertion delay, which the tree counts
# when it balances the banks' clock pins against the top's registers.

set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts_options {}
set cts_tree_only_cells {*_ASAP7_75t_L ICG*_ASAP7_75t_R}

# repair margins, in ps
set cts_setup_margin 10
set cts_hold_margin 20
