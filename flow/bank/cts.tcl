# Bank clock tree settings

# Strong buffers keep the tree shallow: about 260 ps of insertion at SS with
# these, against about 280 ps with BUFx4 to BUFx12.
set cts_root_buffer BUFx24_ASAP7_75t_R
set cts_buffers {BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set cts_options {}

# repair margins, in ps
set cts_setup_margin 10
set cts_hold_margin 15
