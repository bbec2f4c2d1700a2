# Top, flow constraints
# scan_en and test_mode stay free here, so that repair sees shift paths as well.

set clk_period 900
set pclk_period 5000
source [file join [file dirname [info script]] ecmp_resolver_clock.sdc]

set lane_budget 405
set axi_budget 495
set apb_budget 2000
# Test ports have no budget of the specification's outside shift mode. They
# get 100 ps here, because scan_en and the chains cross the whole L and only
# have to work at the 10 ns shift period.
set test_budget 100
set apb_test_budget 2500

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source [file join [file dirname [info script]] ecmp_resolver_ports.sdc]

# Neither scan_en nor test_mode has to meet the 900 ps clock across the whole
# L. scan_en is 0 in functional operation and switches only while test_mode is
# 1, at the 10 ns shift clock, where the shift mode's sign-off constraints time
# its setup and hold. test_mode is static (0 in functional operation, 1
# through a test) and has no path in either sign-off mode. Here both stay free
# for hold repair of the shift paths and of the scan enable.
set_false_path -setup -from [get_ports {scan_en test_mode}]
