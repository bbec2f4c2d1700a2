# Top, scan shift mode

set clk_period 10000
set pclk_period 10000
source [file join [file dirname [info script]] ecmp_resolver_clock.sdc]

# test_mode at 1 opens every clock gate, whose test enable (scan_en |
# test_mode) is then 1. scan_en stays free, so that its paths from the port to
# the scan enable of every scan flop, the banks' included, get setup and hold
# checks at the 10 ns shift clock, and the flops' functional inputs are timed
# at it as well.
set_case_analysis 1 [get_ports test_mode]

# Every port gets 4 ns of the 10 ns shift period.
set lane_budget 4000
set axi_budget 4000
set apb_budget 4000
set test_budget 4000
set apb_test_budget 4000

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_resolver_ports.sdc]

# scan_en also reaches the scan enables of chain 19's pclk registers. Its delay
# against pclk gives those paths setup and hold checks in the pclk domain,
# where its delay against clk meets only the crossing bound.
set_input_delay {*}$apb_side -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$apb_side -min 0 -add_delay [get_ports scan_en]
